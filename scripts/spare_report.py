#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy as np

from layout_nets import read_connections
from layout_cells import is_logic, read_def, read_lef
from layout_png import Canvas

SPARE_NAME = re.compile(r"^spare_c(\d{3})_([a-z0-9]+)_(\d+)$")
SPARE_PREFIX = "spare_"
TIE_KIND = "tie"
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
CLOCK_GATE = re.compile(r"__sdlclkp_\d+$")
REPEATER = re.compile(r"__(bufbuf|bufinv|buf|inv|clkbuf|clkinvlp|clkinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")


def read_kinds(path):
    kinds = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or not words[2].isdigit() or words[0] in kinds or words[0] == TIE_KIND:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
        kinds[words[0]] = (words[1], int(words[2]))
    if not kinds:
        raise ValueError(f"{path} lists no spare kinds")
    return kinds


class Cluster:
    def __init__(self, number, cells, kinds, used=()):
        self.number = number
        self.cells = cells
        self.counts = Counter(kind for kind, _ in cells)
        self.used = [cell for _, cell in cells if cell.name in used]
        free = Counter(kind for kind, cell in cells if cell.name not in used)
        self.complete = self.counts[TIE_KIND] >= 1 and all(self.counts[kind] >= count
                                                           for kind, (_, count) in kinds.items())
        self.full = self.complete and all(free[kind] >= 1 for kind in kinds)
        x0 = min(cell.x for _, cell in cells)
        y0 = min(cell.y for _, cell in cells)
        x1 = max(cell.x + cell.width for _, cell in cells)
        y1 = max(cell.y + cell.height for _, cell in cells)
        self.place = ((x0 + x1) / 2, (y0 + y1) / 2)
        self.spread = max(abs(cell.centre[0] - self.place[0]) + abs(cell.centre[1] - self.place[1])
                          for _, cell in cells)


def find_clusters(cells, kinds, problems, used=()):
    members = defaultdict(list)
    for cell in cells:
        if not cell.name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(cell.name)
        if not match:
            problems.append(f"spare name {cell.name} does not parse")
            continue
        number, kind = match.group(1), match.group(2)
        if kind != TIE_KIND and kind not in kinds:
            problems.append(f"{cell.name} is of unknown kind {kind}")
            continue
        master = TIE_MASTER if kind == TIE_KIND else kinds[kind][0]
        if cell.master != master:
            problems.append(f"{cell.name} is a {cell.master}, not a {master}")
        members[number].append((kind, cell))
    return [Cluster(number, members[number], kinds, used) for number in sorted(members)]


def read_plan(path):
    """Cluster numbers of the placement stage's plan, whose lines start with cNNN."""
    numbers = []
    for line in open(path):
        words = line.split()
        if words and re.fullmatch(r"c\d{3}", words[0]):
            numbers.append(words[0][1:])
    if not numbers:
        raise ValueError(f"{path} lists no clusters")
    return numbers


def macro_gates(path, cells):
    """Clock gates whose output drives one macro pin and nothing else."""
    blocks = {cell.name for cell in cells if cell.kind.startswith("BLOCK")}
    gates = {cell.name for cell in cells if CLOCK_GATE.search(cell.master)}
    _, nets = read_connections(path)
    found = set()
    for pins in nets.values():
        drivers = [instance for instance, pin in pins if instance in gates and pin == "GCLK"]
        if len(drivers) == 1 and len(pins) == 2 and any(instance in blocks for instance, _ in pins):
            found.add(drivers[0])
    return found


def inside(point, boxes):
    x, y = point
    return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1, _ in boxes)


def nearest_cluster(logic, clusters):
    """Manhattan distance from every logic cell centre to the nearest cluster place, and which one."""
    centres = np.array([cell.centre for cell in logic])
    places = np.array([cluster.place for cluster in clusters])
    best = np.full(len(centres), np.inf)
    which = np.zeros(len(centres), int)
    for index, place in enumerate(places):
        distance = np.abs(centres - place).sum(axis=1)
        closer = distance < best
        best[closer] = distance[closer]
        which[closer] = index
    return centres, best, which


def table_lines(clusters, kinds):
    names = list(kinds) + [TIE_KIND]
    widths = [max(len(name), 3) for name in names]
    header = f"{'cluster':>7} {'x (um)':>9} {'y (um)':>9} {'spread (um)':>11} {'cells':>5} {'full':>4}  "
    lines = [header + " ".join(f"{name:>{width}}" for name, width in zip(names, widths))]
    for cluster in clusters:
        row = (f"{cluster.number:>7} {cluster.place[0]:9.2f} {cluster.place[1]:9.2f} {cluster.spread:11.2f} "
               f"{len(cluster.cells):5d} {'yes' if cluster.full else 'no':>4}  ")
        lines.append(row + " ".join(f"{cluster.counts[name]:>{width}d}" for name, width in zip(names, widths)))
    return lines


# PICTURE COLOURS
DIE = (0, 0, 0)
CORE = (110, 110, 110)
LOGIC = (70, 90, 150)
MACRO = (232, 218, 186)
MACRO_EDGE = (150, 120, 70)
BLOCKAGE = (210, 110, 20)
FULL = (0, 140, 60)
PARTIAL = (220, 30, 30)
FARTHEST = (200, 0, 200)


def core_box(cells):
    """The rows are filled from end to end, so the standard cells span the core."""
    standard = [cell for cell in cells if cell.kind.startswith("CORE")]
    return (min(cell.x for cell in standard), min(cell.y for cell in standard),
            max(cell.x + cell.width for cell in standard), max(cell.y + cell.height for cell in standard))


def draw(path, layout, logic, clusters, farthest, beyond, width):
    canvas = Canvas(layout.die, width)
    core = core_box(layout.cells)
    areas = np.array([cell.width * cell.height for cell in logic])
    canvas.shade(np.array([cell.centre for cell in logic]), areas, LOGIC)
    for cell in layout.cells:
        if cell.kind.startswith("BLOCK"):
            canvas.fill(cell.x, cell.y, cell.x + cell.width, cell.y + cell.height, MACRO)
            canvas.outline(cell.x, cell.y, cell.x + cell.width, cell.y + cell.height, MACRO_EDGE)
    for x0, y0, x1, y1, _ in layout.blockages:
        canvas.outline(x0, y0, x1, y1, BLOCKAGE, 2)
    canvas.outline(*core, CORE)
    canvas.outline(*layout.die, DIE, 2)

    for x, y in beyond:
        canvas.disc(x, y, 2, FARTHEST)
    if farthest:
        (x, y), cluster = farthest
        canvas.line(x, y, *cluster.place, FARTHEST, 2)
        canvas.cross(x, y, 6, FARTHEST)
    for cluster in clusters:
        x, y = cluster.place
        canvas.disc(x, y, 6, FULL if cluster.full else PARTIAL, ring=(0, 0, 0))
        canvas.text(x, y + 14 / canvas.scale, str(int(cluster.number)), (0, 0, 0))
    canvas.write(path)
    return canvas.width, canvas.height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="tech, cell and macro LEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", default="flow/spare_cells.txt")
    parser.add_argument("--limit", type=float, default=150.0, help="reach limit, um")
    parser.add_argument("--plan", help="the placement stage's cluster plan, every cluster of which must be there")
    parser.add_argument("--table", required=True)
    parser.add_argument("--picture")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--region", help="pattern of the names of a unit's cells, whose farthest from a full "
                                         "cluster is given")
    parser.add_argument("--used", action="store_true",
                        help="a spare on a net of the design is used; list the used ones and measure the reach "
                             "from the clusters that still hold every kind, listing the cells beyond it")
    args = parser.parse_args()

    try:
        kinds = read_kinds(args.spares)
        planned = read_plan(args.plan) if args.plan else None
        layout = read_def(args.def_file, read_lef(args.lef))
    except (OSError, ValueError) as error:
        print(f"FAIL spare report: {error}")
        sys.exit(1)

    # CLUSTERS
    problems = []
    used = set()
    if args.used:
        _, nets = read_connections(args.def_file)
        for net, pins in nets.items():
            if not net.startswith(SPARE_PREFIX):
                used.update(instance for instance, _ in pins if instance.startswith(SPARE_PREFIX))
        if not used:
            problems.append("no spare is used")
    clusters = find_clusters(layout.cells, kinds, problems, used)
    full = [cluster for cluster in clusters if cluster.full]
    if not clusters:
        problems.append("no spare clusters")
    if planned is not None:
        found = {cluster.number for cluster in clusters}
        missing = [number for number in planned if number not in found]
        extra = sorted(found - set(planned))
        if missing:
            problems.append(f"{len(missing)} clusters of the plan missing, such as {' '.join(missing[:5])}")
        if extra:
            problems.append(f"{len(extra)} clusters not in the plan, such as {' '.join(extra[:5])}")
    used_lines = []
    for cluster in clusters:
        if cluster.used:
            left = [kind for kind in kinds if not any(k == kind and c.name not in used for k, c in cluster.cells)]
            used_lines.append(f"used: cluster {cluster.number}: " + ", ".join(c.name for c in cluster.used)
                              + (f"; no free {' '.join(left)} left" if left else ""))
        if args.used and cluster.complete:
            continue
        if not cluster.full:
            missing = [kind for kind, (_, count) in kinds.items() if cluster.counts[kind] < count]
            if cluster.counts[TIE_KIND] < 1:
                missing.append(TIE_KIND)
            problems.append(f"cluster {cluster.number} is partial, short of {' '.join(missing)}")

    # TOTALS
    # No cluster may stand in the macro groups' blockages, so the cells there
    # are measured but not held to the reach. The floorplan allows only
    # buffers, inverters and the macros' own clock gates there, and its check
    # judges that; any other cell is listed here with its distance.
    logic = [cell for cell in layout.cells if is_logic(cell, SPARE_PREFIX)]
    if not layout.blockages:
        problems.append("no placement blockages over the macro groups")
    inside_cells = [cell for cell in logic if inside(cell.centre, layout.blockages)]
    gates_at_macros = set()
    if any(CLOCK_GATE.search(cell.master) for cell in inside_cells):
        gates_at_macros = macro_gates(args.def_file, layout.cells)
    kept_out = []
    gates_inside = []
    for cell in inside_cells:
        if REPEATER.search(cell.master) or cell.name in gates_at_macros:
            kept_out.append(cell)
        else:
            gates_inside.append(cell)
    logic_outside = [cell for cell in logic if not inside(cell.centre, layout.blockages)]
    spare_count = sum(len(cluster.cells) - cluster.counts[TIE_KIND] for cluster in clusters)
    tie_count = sum(cluster.counts[TIE_KIND] for cluster in clusters)
    if not logic:
        problems.append("no logic cells")
    share = 100.0 * spare_count / len(logic) if logic else 0.0
    totals = (f"totals: {len(clusters)} clusters, {spare_count} spare cells, {tie_count} tie cells, "
              f"spare cells {share:.2f}% of {len(logic)} logic cells")

    # REACH
    reach = None
    farthest = None
    beyond_centres = []
    kept_out_line = "keep-outs: no logic cells in the blockages"
    if full and kept_out:
        _, kept_best, _ = nearest_cluster(kept_out, full)
        kept_out_line = (f"keep-outs: {len(kept_out)} buffers, inverters and macro clock gates in the blockages, "
                         f"not held to the reach, farthest {kept_best.max():.2f} um from a full cluster, "
                         f"{int((kept_best > args.limit).sum())} beyond {args.limit:g} um")
    if full and gates_inside:
        _, gate_best, _ = nearest_cluster(gates_inside, full)
        worst = int(gate_best.argmax())
        used_lines.append(f"keep-outs: {len(gates_inside)} other logic cells in the blockages, left to the floorplan "
                          f"check, farthest {gate_best.max():.2f} um from a full cluster "
                          f"({gates_inside[worst].name}), {int((gate_best > args.limit).sum())} beyond "
                          f"{args.limit:g} um")
    logic_all = logic
    logic = logic_outside
    if full and logic:
        centres, best, which = nearest_cluster(logic, full)
        worst = int(best.argmax())
        reach = float(best[worst])
        cluster = full[which[worst]]
        farthest = (tuple(centres[worst]), cluster)
        reach_line = (f"reach: {reach:.2f} um over the {len(logic)} logic cells outside the blockages, "
                      f"from logic cell {logic[worst].name} at "
                      f"({centres[worst][0]:.2f}, {centres[worst][1]:.2f}) to cluster {cluster.number} at "
                      f"({cluster.place[0]:.2f}, {cluster.place[1]:.2f}), limit {args.limit:g} um")
        if args.region:
            members = [index for index in range(len(logic)) if re.match(args.region, logic[index].name)]
            if not members:
                problems.append(f"no logic cell named {args.region}")
            else:
                distance = max(float(best[index]) for index in members)
                used_lines.append(f"region {args.region}: {len(members)} logic cells, farthest {distance:.2f} um "
                                  f"from a full cluster, {'beyond' if distance > args.limit else 'within'} "
                                  f"{args.limit:g} um")
        beyond_centres = centres[best > args.limit]
        beyond = len(beyond_centres)
        reach_line += f", {beyond} logic cells beyond it"
        if reach > args.limit and args.used:
            # cells beyond the reach, by unit, since the used spares may leave a region short
            units = Counter(logic[index].name.split(".")[0] if "." in logic[index].name else "top"
                            for index in range(len(logic)) if best[index] > args.limit)
            for unit, count in sorted(units.items()):
                distance = max(float(best[index]) for index in range(len(logic)) if best[index] > args.limit
                               and (logic[index].name.split(".")[0] if "." in logic[index].name else "top") == unit)
                used_lines.append(f"beyond the reach: {count} logic cells of {unit}, up to {distance:.2f} um "
                                  f"from a full cluster")
        elif reach > args.limit:
            problems.insert(0, f"reach {reach:.2f} um over the limit of {args.limit:g} um, "
                               f"logic cell {logic[worst].name} to cluster {cluster.number}, "
                               f"{beyond} logic cells beyond the limit")
    else:
        reach_line = "reach: not measured, no full cluster"
        if clusters:
            problems.append("no full cluster to measure the reach from")

    # PICTURE
    if args.picture:
        width, height = draw(args.picture, layout, logic_all, clusters, farthest, beyond_centres, args.width)
        print(f"picture {args.picture}: {width} x {height} px")

    if problems:
        verdict = "FAIL spare report: " + "; ".join(problems)
    elif args.used:
        verdict = (f"PASS spare report: {len(clusters)} clusters, {len(used)} spares used, {len(full)} clusters "
                   f"still hold every kind, reach {reach:.2f} um from them (limit {args.limit:g} um)")
    else:
        verdict = (f"PASS spare report: {len(clusters)} clusters, all full, reach {reach:.2f} um "
                   f"(limit {args.limit:g} um)")
    with open(args.table, "w") as handle:
        handle.write("\n".join(table_lines(clusters, kinds) + ["", totals, reach_line, kept_out_line]
                               + used_lines
                               + [f"in a blockage: {cell.name} ({cell.master})" for cell in gates_inside]
                               + [verdict]) + "\n")
    for line in used_lines:
        print(line)
    print(totals)
    print(reach_line)
    print(kept_out_line)
    print(verdict)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
