import struct
import zlib

import numpy as np

# DIGITS
# Three by five pixels, one row of three bits per hex digit, top row first.
DIGITS = {
    "0": 0x75557, "1": 0x26227, "2": 0x71747, "3": 0x71717, "4": 0x55711,
    "5": 0x74717, "6": 0x74757, "7": 0x71111, "8": 0x75757, "9": 0x75717,
}


class Canvas:
    def __init__(self, box, width, background=(255, 255, 255)):
        self.x0, self.y0, self.x1, self.y1 = box
        self.scale = width / (self.x1 - self.x0)
        self.width = width
        self.height = max(1, round((self.y1 - self.y0) * self.scale))
        self.pixels = np.empty((self.height, self.width, 3), np.uint8)
        self.pixels[:] = background

    # COORDINATES
    # Layout y grows upwards and image rows grow downwards.
    def column(self, x):
        return int(np.floor((x - self.x0) * self.scale))

    def row(self, y):
        return int(np.floor((self.y1 - y) * self.scale))

    def span(self, x0, y0, x1, y1):
        left, right = sorted((self.column(x0), self.column(x1)))
        top, bottom = sorted((self.row(y0), self.row(y1)))
        return left, top, right, bottom

    # DRAWING
    def fill(self, x0, y0, x1, y1, colour):
        self.fill_pixels(*self.span(x0, y0, x1, y1), colour)

    def fill_pixels(self, left, top, right, bottom, colour):
        left, right = max(left, 0), min(right, self.width - 1)
        top, bottom = max(top, 0), min(bottom, self.height - 1)
        if left <= right and top <= bottom:
            self.pixels[top:bottom + 1, left:right + 1] = colour

    def outline(self, x0, y0, x1, y1, colour, thickness=1):
        left, top, right, bottom = self.span(x0, y0, x1, y1)
        edge = thickness - 1
        self.fill_pixels(left, top, right, top + edge, colour)
        self.fill_pixels(left, bottom - edge, right, bottom, colour)
        self.fill_pixels(left, top, left + edge, bottom, colour)
        self.fill_pixels(right - edge, top, right, bottom, colour)

    def line(self, x0, y0, x1, y1, colour, thickness=1):
        column0, row0 = self.column(x0), self.row(y0)
        column1, row1 = self.column(x1), self.row(y1)
        steps = max(abs(column1 - column0), abs(row1 - row0), 1)
        half = thickness // 2
        for step in range(steps + 1):
            column = column0 + (column1 - column0) * step // steps
            row = row0 + (row1 - row0) * step // steps
            self.fill_pixels(column - half, row - half, column - half + thickness - 1,
                             row - half + thickness - 1, colour)

    def disc(self, x, y, radius, colour, ring=None):
        column, row = self.column(x), self.row(y)
        top, left = max(row - radius, 0), max(column - radius, 0)
        bottom, right = min(row + radius + 1, self.height), min(column + radius + 1, self.width)
        if top >= bottom or left >= right:
            return
        rows, columns = np.ogrid[top:bottom, left:right]
        distance = (rows - row) ** 2 + (columns - column) ** 2
        window = self.pixels[top:bottom, left:right]
        window[distance <= radius ** 2] = colour
        if ring is not None:
            window[(distance <= radius ** 2) & (distance > (radius - 1.5) ** 2)] = ring

    def cross(self, x, y, size, colour, thickness=2):
        column, row = self.column(x), self.row(y)
        for offset in range(-size, size + 1):
            for dx, dy in ((offset, offset), (offset, -offset)):
                self.fill_pixels(column + dx, row + dy, column + dx + thickness - 1,
                                 row + dy + thickness - 1, colour)

    def shade(self, points, weights, colour, block=5, levels=6, strength=0.5):
        """Tint blocks of pixels by the weight that falls in them, in a few steps to keep the file small."""
        if len(points) == 0:
            return
        columns = np.clip(((points[:, 0] - self.x0) * self.scale).astype(int), 0, self.width - 1) // block
        rows = np.clip(((self.y1 - points[:, 1]) * self.scale).astype(int), 0, self.height - 1) // block
        density = np.zeros((-(-self.height // block), -(-self.width // block)))
        np.add.at(density, (rows, columns), weights)
        top = np.percentile(density[density > 0], 95) if np.any(density > 0) else 1.0
        step = np.ceil(np.clip(density / top, 0, 1) * levels) / levels * strength
        step = np.repeat(np.repeat(step, block, axis=0), block, axis=1)[:self.height, :self.width]
        tint = np.asarray(colour, float)
        blended = self.pixels * (1 - step[..., None]) + tint * step[..., None]
        self.pixels[:] = blended.round().astype(np.uint8)

    def text(self, x, y, string, colour, size=2):
        """Digits only, centred on (x, y)."""
        width = (4 * len(string) - 1) * size
        left, top = self.column(x) - width // 2, self.row(y) - 5 * size // 2
        for index, char in enumerate(string):
            bits = DIGITS[char]
            for glyph_row in range(5):
                for glyph_column in range(3):
                    if bits >> (4 * (4 - glyph_row) + 2 - glyph_column) & 1:
                        column = left + (4 * index + glyph_column) * size
                        row = top + glyph_row * size
                        self.fill_pixels(column, row, column + size - 1, row + size - 1, colour)

    # FILE
    def write(self, path):
        write_png(path, self.pixels)


def stack(canvases, gap=4, background=(255, 255, 255)):
    """One image of several canvases of the same width, top to bottom."""
    width = max(canvas.width for canvas in canvases)
    parts = []
    for index, canvas in enumerate(canvases):
        if index:
            parts.append(np.full((gap, width, 3), background, np.uint8))
        part = np.full((canvas.height, width, 3), background, np.uint8)
        part[:, :canvas.width] = canvas.pixels
        parts.append(part)
    return np.concatenate(parts)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def write_png(path, pixels):
    height, width, _ = pixels.shape

    # Each row takes the Sub filter, which turns flat areas into zeros.
    rows = pixels.astype(np.int16)
    filtered = np.empty_like(rows)
    filtered[:, 0] = rows[:, 0]
    filtered[:, 1:] = rows[:, 1:] - rows[:, :-1]
    raw = np.zeros((height, width * 3 + 1), np.uint8)
    raw[:, 0] = 1
    raw[:, 1:] = (filtered % 256).astype(np.uint8).reshape(height, width * 3)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))
