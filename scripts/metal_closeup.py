#!/usr/bin/env python3
import argparse
import math
import re
import sys

import klayout.db as db
import numpy as np

from eco_closeup import box_of, draw_floorplan
from layout_cells import PHYSICAL, read_def, read_lef
from layout_png import Canvas, stack, write_png

# COLOURS
BACKGROUND = (255, 255, 255)
CELL_FILL = (232, 232, 232)
CELL_EDGE = (160, 160, 160)
SPARE_FILL = (200, 200, 200)
USED = (0, 165, 165)
FREED = (215, 40, 190)
VIA = (0, 0, 0)
FLYLINE = (90, 90, 90)
TEXT = (20, 20, 20)
BAND = (245, 245, 245)
WIRES = {
    "li1": (150, 105, 60),
    "met1": (40, 80, 235),
    "met2": (225, 35, 35),
    "met3": (30, 150, 40),
    "met4": (235, 145, 0),
    "met5": (120, 120, 120),
}

SPARE_NAME = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")


# NETS
NET_NAME = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ATTRIBUTE = re.compile(r"\s\+\s")


def read_nets(path):
    """Pins and routing text of every regular net, and the DEF's units."""
    units = None
    nets = {}
    inside = complete = False
    statement = []
    for line in open(path):
        if not inside:
            if line.startswith("UNITS "):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            continue
        if line.startswith("END NETS"):
            complete = True
            break
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            name, pins, route = split_net(" ".join(statement), path)
            nets[name] = (pins, route)
            statement = []
    if not complete:
        raise ValueError(f"{path} has no complete NETS section")
    if statement or units is None:
        raise ValueError(f"{path} has an unterminated net or no UNITS")
    return nets, units


def split_net(text, path):
    match = NET_NAME.match(text)
    if not match:
        raise ValueError(f"unparsed net in {path}: {text[:80]}")
    parts = ATTRIBUTE.split(text[match.end():], maxsplit=1)
    head = parts[0].rstrip(" ;")
    route = "+ " + parts[1] if len(parts) > 1 else ""
    if CONNECTION.sub("", head).strip():
        raise ValueError(f"unparsed pins of net {match.group(1)} in {path}: {head[:80]}")
    pins = frozenset((cell.replace("\\", ""), pin.replace("\\", "")) for cell, pin in CONNECTION.findall(head))
    return match.group(1).replace("\\", ""), pins, route


# ROUTING
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_KINDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
TOKEN = re.compile(r"[()]|[^\s()]+")


def route_shapes(route, units):
    """Wires (layer, x0, y0, x1, y1), rectangles (layer, x0, y0, x1, y1) and vias (name, x, y) in um."""
    wires, rects, vias = [], [], []
    tokens = TOKEN.findall(route)
    position = 0

    def point():
        nonlocal position
        if tokens[position] != "(":
            raise ValueError(f"expected a point at {' '.join(tokens[position:position + 6])}")
        end = tokens.index(")", position)
        values = tokens[position + 1:end]
        position = end + 1
        return values

    routing = False
    layer = None
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token == ";":
            break
        if token == "+":
            kind = tokens[position + 1]
            routing = kind in ROUTE_KINDS
            position += 2
            if routing:
                layer, last = tokens[position], None
                position += 1
            continue
        if not routing:
            position += 1
            continue
        if token == "NEW":
            layer, last = tokens[position + 1], None
            position += 2
        elif token == "(":
            values = point()
            if last is None and "*" in values[:2]:
                raise ValueError(f"a point repeats no earlier one: {' '.join(values)}")
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            if last is not None and (x, y) != last:
                wires.append((layer, last[0], last[1], x, y))
            last = (x, y)
        elif token == "RECT":
            if last is None:
                raise ValueError("a rectangle without a point")
            position += 1
            offsets = [float(value) / units for value in point()]
            x, y = last
            rects.append((layer, x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
        elif token == "VIRTUAL":
            position += 1
            values = point()
            last = (float(values[0]) / units, float(values[1]) / units)
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
        elif token == "TAPER" or token in ORIENTS:
            position += 1
        elif re.match(r"^[A-Za-z_]", token) and last is not None:
            vias.append((token, last[0], last[1]))
            position += 1
        else:
            raise ValueError(f"unparsed routing at {' '.join(tokens[position:position + 6])}")
    return wires, rects, vias


# CHANGES
def cell_pins(nets):
    pins = {}
    for net, (connections, _) in nets.items():
        for cell, pin in connections:
            if cell != "PIN":
                pins.setdefault(cell, {})[pin] = net
    return pins


def placement(layout):
    return {cell.name: (cell.master, cell.x, cell.y, cell.width, cell.height) for cell in layout.cells}


def shapes_box(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def closeup_window(box, margin, die, widest=2.0):
    """The box with a margin, widened or heightened so that its width lies between one and two heights,
    and then moved or cut to lie on the die."""
    x0, y0, x1, y1 = box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin
    width, height = x1 - x0, y1 - y0
    if height > width:
        x0, x1 = x0 - (height - width) / 2, x1 + (height - width) / 2
    elif width > widest * height:
        grow = (width / widest - height) / 2
        y0, y1 = y0 - grow, y1 + grow
    x0, x1 = onto(x0, x1, die[0], die[2])
    y0, y1 = onto(y0, y1, die[1], die[3])
    return x0, y0, x1, y1


def onto(low, high, lowest, highest):
    shift = max(lowest - low, 0) - max(high - highest, 0)
    return max(low + shift, lowest), min(high + shift, highest)


# LETTERING
# KLayout's stock font has capitals only, drawn as polygons on a 600 by 900 cell, and is
# rasterized here at 100 units a pixel.
FONT = db.TextGenerator.default_generator()


def glyphs(string, height):
    return FONT.text(string.upper(), 0.001, height / 9.0)


def text_width(string, height):
    return math.ceil(glyphs(string, height).bbox().right / 100) + 1


def lettering(pixels, left, top, string, colour, height=12):
    """Draws the string with its top left corner at the given pixel, and returns its width in pixels."""
    shapes = glyphs(string, height)
    if shapes.is_empty():
        return 0
    columns = text_width(string, height)
    coverage = np.array(shapes.rasterize(db.Point(0, -100 * height // 9), db.Vector(100, 100),
                                         db.Vector(100, 100), columns, height))[::-1] / 1e4
    rows, width = coverage.shape
    window_top, window_left = max(top, 0), max(left, 0)
    window_bottom, window_right = min(top + rows, pixels.shape[0]), min(left + width, pixels.shape[1])
    if window_top >= window_bottom or window_left >= window_right:
        return width
    alpha = coverage[window_top - top:window_bottom - top, window_left - left:window_right - left, None]
    area = pixels[window_top:window_bottom, window_left:window_right]
    area[:] = (area * (1 - alpha) + np.asarray(colour) * alpha).round().astype(np.uint8)
    return width


def counted(items, noun):
    return f"{len(items)} {noun}{'' if len(items) == 1 else 's'}"


# PICTURE
def draw_closeup(layout, window, used, freed, routing, flylines, width):
    canvas = Canvas(window, width)
    draw_floorplan(canvas, layout, 2)
    for cell in layout.cells:
        if not cell.kind.startswith("CORE") or PHYSICAL.search(cell.master):
            continue
        if cell.x > window[2] or cell.x + cell.width < window[0] \
                or cell.y > window[3] or cell.y + cell.height < window[1]:
            continue
        canvas.fill(*box_of(cell), SPARE_FILL if SPARE_NAME.match(cell.name) else CELL_FILL)
        canvas.outline(*box_of(cell), CELL_EDGE)

    # Cells drawn smaller than a few pixels also get a ring.
    for cell in used + freed:
        if cell.height * canvas.scale < 8:
            canvas.disc(*cell.centre, 8, BACKGROUND, ring=USED if cell in used else FREED)
    for cell in used:
        canvas.fill(*box_of(cell), USED)
    for cell in freed:
        canvas.fill(*box_of(cell), FREED)

    wires, rects, vias = routing
    thickness = max(2, round(canvas.scale * 0.14))
    for layer, x0, y0, x1, y1 in rects:
        canvas.fill(x0, y0, x1, y1, WIRES.get(layer, VIA))
    for layer, x0, y0, x1, y1 in wires:
        canvas.line(x0, y0, x1, y1, WIRES.get(layer, VIA), thickness)
    size = max(1, round(canvas.scale * 0.1))
    for _, x, y in vias:
        column, row = canvas.column(x), canvas.row(y)
        canvas.fill_pixels(column - size, row - size, column + size, row + size, VIA)
    for x0, y0, x1, y1 in flylines:
        canvas.line(x0, y0, x1, y1, FLYLINE, 2)

    # Names go on last, above each cell, so that no wire covers them.
    names = [(cell, SPARE_NAME.match(cell.name).group(2), USED) for cell in used]
    names += [(cell, cell.master.split("__")[-1], FREED) for cell in freed]
    for cell, name, colour in names:
        column, row = canvas.column(cell.x), canvas.row(cell.y + cell.height)
        canvas.fill_pixels(column - 2, row - 16, column + text_width(name, 11) + 2, row - 3, BACKGROUND)
        canvas.outline(*box_of(cell), colour, 2)
        lettering(canvas.pixels, column, row - 15, name, colour, 11)
    return canvas


def draw_title(width, title, subtitle):
    canvas = Canvas((0, 0, width, 52), width, BAND)
    lettering(canvas.pixels, 12, 9, title, TEXT, 18)
    lettering(canvas.pixels, 12, 33, subtitle, TEXT, 11)
    return canvas


def draw_legend(width, scale, layers, flylines):
    canvas = Canvas((0, 0, width, 34), width, BAND)
    entries = [(CELL_FILL, "cell"), (SPARE_FILL, "unused spare"), (USED, "used spare"),
               (FREED, "freed or reconnected")]
    entries += [(WIRES[layer], layer) for layer in WIRES if layer in layers] + [(VIA, "via")]
    if flylines:
        entries.append((FLYLINE, "unrouted"))
    left = 12
    for colour, name in entries:
        canvas.fill_pixels(left, 10, left + 14, 24, colour)
        canvas.outline(left, 10, left + 14, 24, CELL_EDGE)
        left += 20 + lettering(canvas.pixels, left + 20, 11, name, TEXT, 12) + 22

    # Scale bar of a round length, in what room the entries leave.
    room = min(width / 6, width - left - 70) / scale
    length = 10 ** math.floor(math.log10(room))
    length *= 5 if length * 5 <= room else 2 if length * 2 <= room else 1
    pixels = round(length * scale)
    canvas.fill_pixels(left, 15, left + pixels, 18, TEXT)
    lettering(canvas.pixels, left + pixels + 8, 11, f"{length:g} um", TEXT, 12)
    return canvas


def finish(lines, report, verdict):
    lines.append(verdict)
    print("\n".join(lines))
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    sys.exit(0 if verdict.startswith("PASS") else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="tech, cell and macro LEF")
    parser.add_argument("--before", required=True, help="final DEF before the fix")
    parser.add_argument("--after", required=True, help="final DEF after the fix")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--title", default="ppu metal-only fix, release 1.2 to release 1.3")
    parser.add_argument("--margin", type=float, default=10.0, help="um")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    lines = [f"before {args.before}", f"after {args.after}"]
    try:
        masters = read_lef(args.lef)
        before_layout = read_def(args.before, masters)
        after_layout = read_def(args.after, masters)
        before_nets, _ = read_nets(args.before)
        after_nets, units = read_nets(args.after)
    except (OSError, ValueError) as error:
        finish(lines, args.report, f"FAIL metal close-up: {error}")

    # PLACEMENT
    # Every cell must stay where it was, or the picture would draw the wrong cells.
    before_places, after_places = placement(before_layout), placement(after_layout)
    added = after_places.keys() - before_places.keys()
    removed = before_places.keys() - after_places.keys()
    moved = [name for name in after_places.keys() & before_places.keys()
             if after_places[name] != before_places[name]]
    lines.append(f"placement: {len(added)} cells added, {len(removed)} removed, {len(moved)} moved or resized")
    if added or removed or moved:
        finish(lines, args.report, "FAIL metal close-up: the placement differs, so the change is not metal-only")

    # CHANGED CELLS AND NETS
    before_pins, after_pins = cell_pins(before_nets), cell_pins(after_nets)
    cells = {cell.name: cell for cell in after_layout.cells}
    changed = sorted(name for name in before_pins.keys() | after_pins.keys()
                     if before_pins.get(name, {}) != after_pins.get(name, {}))
    unknown = [name for name in changed if name not in cells]
    if unknown:
        finish(lines, args.report, f"FAIL metal close-up: nets name cells that are not placed, such as {unknown[0]}")
    used = [cells[name] for name in changed if SPARE_NAME.match(name)]
    freed = [cells[name] for name in changed if not SPARE_NAME.match(name)]
    nets = sorted(name for name in before_nets.keys() | after_nets.keys()
                  if before_nets.get(name, (None,))[0] != after_nets.get(name, (None,))[0])

    for cell in used + freed:
        old, new = before_pins.get(cell.name, {}), after_pins.get(cell.name, {})
        moves = ", ".join(f"{pin} {old.get(pin, '-')} to {new.get(pin, '-')}"
                          for pin in sorted(old.keys() | new.keys()) if old.get(pin) != new.get(pin))
        group = "used spare" if cell in used else "freed or reconnected"
        lines.append(f"{group}: {cell.name} {cell.master} at ({cell.x:.2f}, {cell.y:.2f}): {moves}")
    for net in nets:
        old = len(before_nets[net][0]) if net in before_nets else 0
        new = len(after_nets[net][0]) if net in after_nets else 0
        lines.append(f"changed net: {net} with {old} pins before and {new} after")
    if not changed:
        finish(lines, args.report, f"FAIL metal close-up: no cell changes its connections ({len(nets)} nets differ)")

    # ROUTING OF THE CHANGED NETS
    # A changed net that has no wiring in the later DEF is drawn as lines from its first pin to the others.
    routing = ([], [], [])
    changed_wiring = []
    flylines = []
    ports = {name: (x, y) for name, x, y in after_layout.pins}
    try:
        for net in nets:
            after_shapes = route_shapes(after_nets[net][1], units) if net in after_nets else ([], [], [])
            before_shapes = route_shapes(before_nets[net][1], units) if net in before_nets else ([], [], [])
            for group, old, new in zip(routing, before_shapes, after_shapes):
                group += new
                changed_wiring += list(set(old) ^ set(new))
            if net in after_nets and not after_shapes[0] and not after_shapes[1]:
                ends = [ports.get(pin) if cell == "PIN" else cells[cell].centre
                        for cell, pin in sorted(after_nets[net][0]) if cell == "PIN" or cell in cells]
                ends = [end for end in ends if end]
                flylines += [(*ends[0], *end) for end in ends[1:]]
    except ValueError as error:
        finish(lines, args.report, f"FAIL metal close-up: {error}")

    boxes = [box_of(cell) for cell in used + freed]
    for shape in changed_wiring:
        x0, y0, x1, y1 = shape[1:] if len(shape) == 5 else shape[1:] * 2
        boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    window = closeup_window(shapes_box(boxes), args.margin, after_layout.die)
    lines.append(f"wiring: {len(routing[0])} wires, {len(routing[2])} vias on the changed nets, "
                 f"{len(changed_wiring)} wires and vias differ, {len(flylines)} flylines")
    lines.append(f"close-up window ({window[0]:.2f}, {window[1]:.2f}) to ({window[2]:.2f}, {window[3]:.2f}) um")

    # PICTURE
    closeup = draw_closeup(after_layout, window, used, freed, routing, flylines, args.width)
    summary = (f"{counted(used, 'used spare')}, {counted(freed, 'freed or reconnected cell')}, "
               f"{counted(nets, 'changed net')}")
    subtitle = (f"{summary}, window ({window[0]:.1f}, {window[1]:.1f}) "
                f"to ({window[2]:.1f}, {window[3]:.1f}) um")
    layers = {wire[0] for wire in routing[0]} | {rect[0] for rect in routing[1]}
    pixels = stack([draw_title(args.width, args.title, subtitle), closeup,
                    draw_legend(args.width, closeup.scale, layers, flylines)], gap=2, background=CELL_EDGE)
    write_png(args.picture, pixels)
    lines.append(f"picture {args.picture}: {pixels.shape[1]} x {pixels.shape[0]} px at {closeup.scale:.2f} px/um")
    finish(lines, args.report, f"PASS metal close-up: {summary}")


if __name__ == "__main__":
    main()
