#!/usr/bin/env python3
"""Replace the met5 obstruction of a block abstract with bands between its supply straps."""
import argparse
import re
import sys


def supply_spans(lines, layer):
    """Vertical spans of the supply pin shapes on the layer."""
    spans = []
    pin = None
    use = None
    on_layer = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use, on_layer = words[1], None, False
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            on_layer = words[1] == layer
        elif pin and words[0] == "RECT" and on_layer and use in ("POWER", "GROUND"):
            spans.append((float(words[2]), float(words[4])))
        elif pin and words[:2] == ["END", pin]:
            pin = None
    return sorted(spans)


def bands(spans, height, spacing):
    """Free spans of [0, height] outside the straps, each kept one spacing away from them."""
    merged = []
    for low, high in spans:
        low, high = low - spacing, high + spacing
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    free = []
    bottom = 0.0
    for low, high in merged:
        if low > bottom:
            free.append((bottom, low))
        bottom = max(bottom, high)
    if bottom < height:
        free.append((bottom, height))
    return free


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--layer", default="met5")
    parser.add_argument("--spacing", type=float, required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().splitlines(keepends=True)
    size = next((line for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        sys.exit(f"{args.lef}: no SIZE")
    width, height = (float(value) for value in re.findall(r"[\d.]+", size)[:2])

    spans = supply_spans(lines, args.layer)
    if not spans:
        sys.exit(f"{args.lef}: no supply pins on {args.layer}")
    free = bands(spans, height, args.spacing)

    # OBS SECTION
    output = []
    in_obs = False
    replaced = False
    skip = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            skip = words[1] == args.layer
            if skip:
                replaced = True
                output.append(line)
                indent = re.match(r"\s*", line).group(0) + " "
                output.extend(f"{indent}RECT  0 {low:.3f} {width:g} {high:.3f} ;\n" for low, high in free)
                continue
        elif in_obs and skip and words[:1] == ["RECT"]:
            continue
        output.append(line)
    if not replaced:
        sys.exit(f"{args.lef}: no {args.layer} obstruction")

    with open(args.lef, "w") as handle:
        handle.writelines(output)
    print(f"{args.layer}: {len(spans)} supply shapes, {len(free)} obstruction bands")


if __name__ == "__main__":
    main()
