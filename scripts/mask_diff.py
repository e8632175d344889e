#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# MASK RULE
# A metal-only fix may change the contacts, the metals and the vias from mcon to met4.
METAL_FIX = {"mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"}
FIX_PURPOSES = {"drawing", "pin", "label", "fill"}

# Metal fill is drawn on the cmm layers and goes onto the metal mask of the same level.
FILL_MASK = {"cmm1": "met1", "cmm2": "met2", "cmm3": "met3", "cmm4": "met4", "cmm5": "met5"}

ENTRY = re.compile(r"^(\S+) - (\d+)/(\d+)$")
SOURCE = re.compile(r"^(\d+)/(\d+)@\d+$")


class Layer:
    def __init__(self, full_name, number, datatype):
        self.base, _, self.purpose = full_name.partition(".")
        self.name = self.base if self.purpose == "drawing" else full_name
        self.number = number
        self.datatype = datatype

    @property
    def gds(self):
        return f"{self.number}/{self.datatype}"

    @property
    def in_fix(self):
        return FILL_MASK.get(self.base, self.base) in METAL_FIX and self.purpose in FIX_PURPOSES


def read_layer_map(path):
    """Kit names of every GDS layer and datatype, from the kit's KLayout layer properties."""
    layers = {}
    root = ElementTree.parse(path).getroot()
    for entry in root.iter("properties"):
        source = entry.findtext("source")
        if source is None:
            continue
        name = (entry.findtext("name") or "").strip()
        match, named = SOURCE.match(source.strip()), ENTRY.match(name)
        if not match or not named or named.group(2, 3) != match.group(1, 2):
            raise ValueError(f"unparsed layer entry in {path}: {name!r} from {source!r}")
        number, datatype = int(match.group(1)), int(match.group(2))
        layers[number, datatype] = Layer(named.group(1), number, datatype)
    if not layers:
        raise ValueError(f"no layers in {path}")
    return layers


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, not one")
    layout.update()
    tops[0].bbox()
    return layout


def layer_keys(layout):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
    return keys


def flat_texts(layout, index):
    texts = Counter()
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[text.string, text.x, text.y] += 1
        shapes.next()
    return texts


# LAYER COMPARISON
# The workers are forked after both layouts are read, so they share them.
LAYOUTS = []


def compare_layer(key):
    store = db.DeepShapeStore()
    store.threads = 1
    regions = []
    texts = []
    for layout in LAYOUTS:
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
            texts.append(Counter())
            continue
        regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        texts.append(flat_texts(layout, index))
    old_count = regions[0].count() + sum(texts[0].values())
    new_count = regions[1].count() + sum(texts[1].values())
    changed = (regions[0] ^ regions[1]).count()
    changed += sum((texts[0] - texts[1]).values()) + sum((texts[1] - texts[0]).values())
    return key, old_count, new_count, changed


def shape_weight(key):
    weight = 0
    for layout in LAYOUTS:
        index = layout.find_layer(*key)
        if index is not None:
            weight += sum(cell.shapes(index).size() for cell in layout.each_cell())
    return weight


def compare(args):
    layers = read_layer_map(args.layers)
    started = time.time()
    LAYOUTS[:] = [read_gds(args.old), read_gds(args.new)]
    if LAYOUTS[0].dbu != LAYOUTS[1].dbu:
        raise ValueError(f"database units differ: {LAYOUTS[0].dbu} against {LAYOUTS[1].dbu}")

    keys = layer_keys(LAYOUTS[0]) | layer_keys(LAYOUTS[1])
    for path, layout in zip((args.old, args.new), LAYOUTS):
        unknown = sorted(layer_keys(layout) - set(layers))
        if unknown:
            named = ", ".join(f"{number}/{datatype}" for number, datatype in unknown)
            raise ValueError(f"{path} has layers that the kit's layer map does not name: {named}")

    # Largest layers first, so that no worker is left with a big one at the end.
    order = sorted(keys, key=shape_weight, reverse=True)
    context = multiprocessing.get_context("fork")
    with ProcessPoolExecutor(max_workers=args.threads, mp_context=context) as pool:
        results = sorted(pool.map(compare_layer, order))
    elapsed = time.time() - started

    rows = [(layers[key], old, new, changed) for key, old, new, changed in results if changed]
    lines = [f"old {args.old}", f"new {args.new}", ""]
    lines.append(f"{'layer':<16} {'gds':>7} {'old shapes':>12} {'new shapes':>12} {'changed':>9}")
    for layer, old, new, changed in rows:
        lines.append(f"{layer.name:<16} {layer.gds:>7} {old:>12} {new:>12} {changed:>9}")
    if not rows:
        lines.append("(no layer changed)")
    lines.append("")
    lines.append(f"{len(results)} layers compared flat in {elapsed:.0f} s with {args.threads} processes, "
                 f"{len(results) - len(rows)} unchanged")

    # Shapes that lie wholly under others leave the mask as it was, but are worth a note.
    recounted = [f"{layers[key].name} ({new - old:+d})" for key, old, new, changed in results
                 if not changed and old != new]
    if recounted:
        lines.append(f"same area with other shape counts: {' '.join(recounted)}")

    outside = [(layer, changed) for layer, _, _, changed in rows if not layer.in_fix]
    if outside:
        listed = " ".join(f"{layer.name} ({changed})" for layer, changed in outside)
        verdict = f"FAIL mask list: {listed} changed, where only mcon to met4 may change"
    elif rows:
        listed = " ".join(f"{layer.name} ({changed})" for layer, _, _, changed in rows)
        verdict = f"PASS mask list: {listed} changed, every other layer unchanged"
    else:
        verdict = "PASS mask list: no layer changed"
    lines.append(verdict)
    return lines, not outside


# BAD INPUT
def free_spot(layout, index, size):
    """Centre of a box of the given size, clear of the layer by its own size, on a grid over the top cell."""
    top = layout.top_cell()
    outline = top.dbbox()
    steps = 40
    for row in range(1, steps):
        for column in range(1, steps):
            x = outline.left + outline.width() * column / steps
            y = outline.bottom + outline.height() * row / steps
            clearance = db.DBox(x - size * 1.5, y - size * 1.5, x + size * 1.5, y + size * 1.5)
            if top.begin_shapes_rec_touching(index, clearance.to_itype(layout.dbu)).at_end():
                return x, y
    raise ValueError(f"no free spot for a {size} um box")


def plant(args):
    layers = read_layer_map(args.layers)
    by_name = {layer.name: key for key, layer in layers.items()}
    if re.match(r"^\d+/\d+$", args.layer):
        key = tuple(int(value) for value in args.layer.split("/"))
    elif args.layer in by_name:
        key = by_name[args.layer]
    else:
        raise ValueError(f"no layer {args.layer} in the kit's layer map")

    layout = read_gds(args.source)
    index = layout.layer(*key)
    x, y = free_spot(layout, index, args.size)
    half = args.size / 2
    layout.top_cell().shapes(index).insert(db.DBox(x - half, y - half, x + half, y + half))
    layout.write(args.out)
    name = layers[key].name if key in layers else "not in the map"
    return [f"added one {args.size} um box on {key[0]}/{key[1]} ({name}) at ({x:.3f}, {y:.3f}) um "
            f"in {layout.top_cell().name}, written to {args.out}"], True


def main():
    kit = os.environ.get("PDK", "sky130A")
    properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), kit, "libs.tech/klayout/tech", kit + ".lyp")
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer, flattened.")
    parser.add_argument("--layers", default=properties,
                        help="the kit's KLayout layer properties")
    commands = parser.add_subparsers(dest="command", required=True)

    compare_command = commands.add_parser("compare", help="list the layers that differ")
    compare_command.add_argument("old")
    compare_command.add_argument("new")
    compare_command.add_argument("--report")
    compare_command.add_argument("--threads", type=int, default=4)

    plant_command = commands.add_parser("plant", help="copy a GDS with one box added in the top cell")
    plant_command.add_argument("source")
    plant_command.add_argument("out")
    plant_command.add_argument("--layer", required=True, help="kit name or number/datatype")
    plant_command.add_argument("--size", type=float, default=1.0, help="um")
    args = parser.parse_args()

    verb = "mask list" if args.command == "compare" else "plant"
    try:
        for path in [args.layers] + ([args.old, args.new] if args.command == "compare" else [args.source]):
            if not os.path.isfile(path):
                raise ValueError(f"no file {path}")
        lines, passed = compare(args) if args.command == "compare" else plant(args)
    except Exception as error:
        if not isinstance(error, (OSError, ValueError, RuntimeError)):
            traceback.print_exc()
        lines, passed = [f"FAIL {verb}: {error}"], False

    print("\n".join(lines))
    if args.command == "compare" and args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
