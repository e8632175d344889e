import argparse
import sys

import klayout.db as db

ROUTING = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
DRAWING = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
FILL = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
DRAWING_TYPE = 20
PIN_TYPE = 16
LABEL_TYPE = 5
FILL_TYPE = 28


def layer_map():
    """Names that the DEF reader gives its shapes, mapped to the kit's GDS layers."""
    lines = []
    for name, number in DRAWING.items():
        lines.append(f"{name} : {number}/{DRAWING_TYPE}")
        lines.append(f"{name}.PIN : {number}/{PIN_TYPE}")
        lines.append(f"{name}.LABEL : {number}/{LABEL_TYPE}")
    for name, (number, datatype) in CUTS.items():
        lines.append(f"{name} : {number}/{datatype}")
    # Fill goes to the kit's own fill layers, not to the drawing layers.
    for name, number in FILL.items():
        lines.append(f"{name}.FILL : {number}/{FILL_TYPE}")
    mapping = db.LayerMap()
    for index, line in enumerate(lines):
        mapping.map(line, index)
    return mapping


def read_def(path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2
    config.layer_map = layer_map()
    config.create_other_layers = False
    config.produce_routing = True
    config.routing_suffix = ""
    config.produce_special_routing = True
    config.special_routing_suffix = ""
    config.produce_via_geometry = True
    config.via_geometry_suffix = ""
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.produce_lef_pins = False
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.produce_fills = True
    config.fills_suffix = ".FILL"
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def merge_cells(layout, gds_files):
    """Fill the empty cells that the DEF placed with their layouts from GDS."""
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in gds_files:
        layout.read(path, options)


def copy_pins(layout, top):
    """Pin shapes of the top also count as drawn metal."""
    copied = 0
    for number in DRAWING.values():
        pin = layout.find_layer(number, PIN_TYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_TYPE)
        for shape in top.shapes(pin).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    return copied


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    drawn = {name for name in placed if not layout.cell(name).bbox().empty()}

    merge_cells(layout, args.gds)

    # Cells of the libraries that the design does not use are dropped.
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.top_cells()):
        if cell.cell_index() not in keep:
            cell.prune_cell()

    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

    copied = copy_pins(layout, top)
    if copied == 0:
        sys.exit("gds_merge: the top has no pin shapes")

    # The reader puts the DEF's fill into a cell of its own under the top.
    fill_shapes = 0
    for number in FILL.values():
        index = layout.find_layer(number, FILL_TYPE)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                fill_shapes += 1
                shapes.next()

    layout.write(args.out)
    print(f"gds_merge: {args.out}: {len(placed)} cells ({len(drawn)} drawn from the DEF: vias and fill), "
          f"{copied} pin shapes copied to drawing, {fill_shapes} fill shapes")


if __name__ == "__main__":
    main()
