#!/usr/bin/env python3
"""Draw the global route's congestion map as a PNG: use in grey, tracks over the margins in red."""

import argparse
import struct
import sys
import zlib


def read_map(path):
    cells = []
    zones = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "gcell" and len(fields) == 7:
                x0, y0, x1, y1 = (int(value) for value in fields[1:5])
                cells.append((x0, y0, x1, y1, float(fields[5]), int(fields[6])))
            elif fields[0] == "zone" and len(fields) >= 6:
                zones.append(tuple(float(value) for value in fields[1:5]))
            else:
                sys.exit(f"FAIL {path}: line not understood: {line.strip()}")
    if not cells or not zones:
        sys.exit(f"FAIL {path}: no gcells or no zones")
    return cells, zones


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("map_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    cells, zones = read_map(args.map_file)

    x_min = min(cell[0] for cell in cells)
    y_min = min(cell[1] for cell in cells)
    x_max = max(cell[2] for cell in cells)
    y_max = max(cell[3] for cell in cells)
    scale = args.width / (x_max - x_min)
    width = args.width
    height = max(1, round((y_max - y_min) * scale))
    pixels = bytearray(width * height * 3)
    worst = max(cell[5] for cell in cells) or 1

    # GCELLS
    for x0, y0, x1, y1, used, over in cells:
        if over > 0:
            level = 0.5 + 0.5 * over / worst
            colour = (255, round(200 * (1 - level)), round(200 * (1 - level)))
        else:
            grey = round(255 * (1 - 0.85 * min(used, 1.0)))
            colour = (grey, grey, grey)
        left = round((x0 - x_min) * scale)
        right = max(left + 1, round((x1 - x_min) * scale))
        top = round((y_max - y1) * scale)
        bottom = max(top + 1, round((y_max - y0) * scale))
        for row in range(top, min(bottom, height)):
            for column in range(left, min(right, width)):
                index = 3 * (row * width + column)
                pixels[index:index + 3] = bytes(colour)

    # ZONE OUTLINES
    for x0, y0, x1, y1 in zones:
        left = round((x0 - x_min) * scale)
        right = min(width - 1, round((x1 - x_min) * scale))
        top = round((y_max - y1) * scale)
        bottom = min(height - 1, round((y_max - y0) * scale))
        for column in range(max(0, left), right + 1):
            for row in (max(0, top), bottom):
                pixels[3 * (row * width + column):3 * (row * width + column) + 3] = b"\x00\x60\xc0"
        for row in range(max(0, top), bottom + 1):
            for column in (max(0, left), right):
                pixels[3 * (row * width + column):3 * (row * width + column) + 3] = b"\x00\x60\xc0"

    write_png(args.png_file, width, height, pixels)
    total = sum(cell[5] for cell in cells)
    print(f"{args.png_file}: {width} x {height}, {len(cells)} gcells, {total} tracks over the margins, "
          f"{sum(1 for cell in cells if cell[5] > 0)} gcells over")


if __name__ == "__main__":
    main()
