#!/usr/bin/env python3
import argparse
import sys

import numpy as np

from layout_cells import PHYSICAL, is_logic, read_def, read_lef
from layout_png import Canvas, stack, write_png

# COLOURS
DIE = (0, 0, 0)
LOGIC = (150, 150, 150)
SHADE = (70, 90, 150)
MACRO = (232, 218, 186)
MACRO_EDGE = (150, 120, 70)
BLOCKAGE = (210, 110, 20)
ADDED = (0, 150, 60)
REMOVED = (220, 30, 30)
MOVED = (30, 80, 220)
WINDOW = (0, 0, 0)


def placed_cells(layout):
    return {cell.name: cell for cell in layout.cells if not PHYSICAL.search(cell.master)}


def compare(before, after):
    added = [cell for name, cell in after.items() if name not in before]
    removed = [cell for name, cell in before.items() if name not in after]
    moved = []
    for name, cell in after.items():
        old = before.get(name)
        if old and (old.x, old.y, old.width, old.height) != (cell.x, cell.y, cell.width, cell.height):
            moved.append((old, cell))
    return added, removed, moved


def closeup_window(added, gather, margin):
    """Box around the added cells that lie near their median, so that a few strays elsewhere do not widen it."""
    centres = np.array([cell.centre for cell in added])
    middle = np.median(centres, axis=0)
    near = [cell for cell, centre in zip(added, centres) if np.max(np.abs(centre - middle)) <= gather]
    return (min(cell.x for cell in near) - margin, min(cell.y for cell in near) - margin,
            max(cell.x + cell.width for cell in near) + margin, max(cell.y + cell.height for cell in near) + margin)


def inside(cell, box):
    x, y = cell.centre
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def box_of(cell):
    return cell.x, cell.y, cell.x + cell.width, cell.y + cell.height


def draw_floorplan(canvas, layout, thickness):
    for cell in layout.cells:
        if cell.kind.startswith("BLOCK"):
            canvas.fill(*box_of(cell), MACRO)
            canvas.outline(*box_of(cell), MACRO_EDGE, thickness)
    for x0, y0, x1, y1, _ in layout.blockages:
        canvas.outline(x0, y0, x1, y1, BLOCKAGE, thickness)


def draw_closeup(layout, window, added, removed, moved, width):
    canvas = Canvas(window, width)
    draw_floorplan(canvas, layout, 2)
    for cell in layout.cells:
        if is_logic(cell) and cell.x < window[2] and cell.x + cell.width > window[0] \
                and cell.y < window[3] and cell.y + cell.height > window[1]:
            canvas.outline(*box_of(cell), LOGIC)
    for cell in added:
        canvas.fill(*box_of(cell), ADDED)
    for cell in removed:
        canvas.outline(*box_of(cell), REMOVED, 3)
    for old, new in moved:
        canvas.outline(*box_of(old), MOVED, 3)
        canvas.fill(*box_of(new), MOVED)
        canvas.line(*old.centre, *new.centre, MOVED, 2)
    return canvas


def draw_die(layout, window, added, removed, moved, width):
    canvas = Canvas(layout.die, width)
    logic = [cell for cell in layout.cells if is_logic(cell)]
    canvas.shade(np.array([cell.centre for cell in logic]), np.array([cell.width * cell.height for cell in logic]),
                 SHADE, strength=0.3)
    draw_floorplan(canvas, layout, 1)
    canvas.outline(*layout.die, DIE, 2)
    canvas.outline(*window, WINDOW, 2)
    for old, new in moved:
        canvas.line(*old.centre, *new.centre, MOVED, 2)
        canvas.disc(*new.centre, 4, MOVED)
    for cell in removed:
        canvas.disc(*cell.centre, 5, REMOVED, ring=REMOVED)
        canvas.disc(*cell.centre, 3, (255, 255, 255))
    for cell in added:
        canvas.disc(*cell.centre, 4, ADDED)
    return canvas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="tech, cell and macro LEF")
    parser.add_argument("--before", required=True, help="final DEF before the change")
    parser.add_argument("--after", required=True, help="final DEF after the change")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--gather", type=float, default=100.0, help="half width of the search box, um")
    parser.add_argument("--margin", type=float, default=20.0, help="um")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        before_layout = read_def(args.before, masters)
        after_layout = read_def(args.after, masters)
    except (OSError, ValueError) as error:
        print(f"FAIL eco close-up: {error}")
        sys.exit(1)

    added, removed, moved = compare(placed_cells(before_layout), placed_cells(after_layout))
    lines = [f"added {len(added)}, removed {len(removed)}, moved {len(moved)}"]
    empty = [group for group, cells in (("added", added), ("removed", removed), ("moved", moved)) if not cells]
    if empty:
        lines.append(f"FAIL eco close-up: no {' or '.join(empty)} cells")
        print("\n".join(lines))
        open(args.report, "w").write("\n".join(lines) + "\n")
        sys.exit(1)

    # CLOSE-UP WINDOW
    window = closeup_window(added, args.gather, args.margin)
    added_in = sum(inside(cell, window) for cell in added)
    removed_in = sum(inside(cell, window) for cell in removed)
    moved_in = sum(inside(old, window) or inside(new, window) for old, new in moved)
    lines.append(f"close-up window ({window[0]:.2f}, {window[1]:.2f}) to ({window[2]:.2f}, {window[3]:.2f}) um")
    lines.append(f"inside the window: added {added_in} of {len(added)}, removed {removed_in} of {len(removed)}, "
                 f"moved {moved_in} of {len(moved)} (either place)")
    for cell in added:
        if not inside(cell, window):
            lines.append(f"added outside: {cell.name} {cell.master} at ({cell.x:.2f}, {cell.y:.2f})")
    for cell in removed:
        if not inside(cell, window):
            lines.append(f"removed outside: {cell.name} {cell.master} at ({cell.x:.2f}, {cell.y:.2f})")

    # PICTURE
    closeup = draw_closeup(after_layout, window, added, removed, moved, args.width)
    die = draw_die(after_layout, window, added, removed, moved, args.width)
    pixels = stack([closeup, die], gap=6, background=(90, 90, 90))
    write_png(args.picture, pixels)
    lines.append(f"picture {args.picture}: {pixels.shape[1]} x {pixels.shape[0]} px, close-up "
                 f"{closeup.scale:.2f} px/um above the whole die at {die.scale:.3f} px/um")
    lines.append(f"PASS eco close-up: added {len(added)}, removed {len(removed)}, moved {len(moved)}")
    print("\n".join(lines))
    open(args.report, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
