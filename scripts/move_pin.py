#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("north", "south", "east", "west"):
        sys.exit("usage: move_pin.py DEF PIN north|south|east|west")
    path, pin, edge = sys.argv[1:]
    text = open(path).read()

    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    if not die:
        sys.exit("no DIEAREA in " + path)
    x0, y0, x1, y1 = map(int, die.groups())

    start = re.search(r"^    - " + re.escape(pin) + r" \+ NET ", text, re.M)
    if not start:
        sys.exit("no pin " + pin + " in " + path)
    end = text.index(";", start.end()) + 1
    block = text[start.start():end]

    # Place the pin at the middle of the chosen edge, on that edge's layer.
    place = {"north": ((x0 + x1) // 2, y1, "met2"), "south": ((x0 + x1) // 2, y0, "met2"),
             "east": (x1, (y0 + y1) // 2, "met3"), "west": (x0, (y0 + y1) // 2, "met3")}
    x, y, layer = place[edge]
    moved = re.sub(r"\+ LAYER \S+", "+ LAYER " + layer, block, count=1)
    moved, count = re.subn(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)", lambda m: f"+ {m[1]} ( {x} {y} )", moved, count=1)
    if count != 1:
        sys.exit("pin " + pin + " has no placement")
    sys.stdout.write(text[:start.start()] + moved + text[end:])


if __name__ == "__main__":
    main()
