#!/usr/bin/env python3
"""Tables of the clock trees from scripts/clock_account.tcl runs, or of the clock power split."""

import argparse
import collections
import re
import statistics
import sys

CLOCK_ORDER = ["clk_sample", "pclk"]
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
STAGE_ORDER = ["3_cts", "4_global_route", "5_route", "5_eco", "5_skew", "final"]
DELAY_WIRE_UM = 50.0


def number(text):
    return None if text == "-" else float(text)


class Run:
    def __init__(self, path):
        self.file = path
        self.cells = {}
        self.gates = {}
        self.sinks = []
        self.nets = []
        self.ports = {}
        self.keepouts = []
        self.macros = {}
        for line in open(path):
            row = line.rstrip("\n").split("\t")
            kind = row[0]
            if kind == "meta":
                self.stage, self.corner, self.parasitics = row[1:4]
            elif kind == "die":
                self.die = [float(value) for value in row[1:5]]
            elif kind == "keepout":
                self.keepouts.append([float(value) for value in row[1:5]])
            elif kind == "macro":
                self.macros[row[1]] = [float(value) for value in row[2:6]]
            elif kind == "port":
                self.ports[row[1]] = (row[2], float(row[3]), float(row[4]))
            elif kind == "cell":
                self.cells[row[2]] = dict(clock=row[1], name=row[2], master=row[3], level=int(row[4]),
                                          fanout=int(row[5]), x=float(row[6]), y=float(row[7]), gate=row[8],
                                          parent=row[9], slew=number(row[10]))
            elif kind == "gate":
                self.gates[row[2]] = dict(clock=row[1], name=row[2], master=row[3], level=int(row[4]),
                                          fanout=int(row[5]), x=float(row[6]), y=float(row[7]), gate=row[8],
                                          arrival=number(row[9]), parent=row[10], slew=number(row[11]))
            elif kind == "sink":
                self.sinks.append(dict(clock=row[1], pin=row[2], master=row[3], kind=row[4], depth=int(row[5]),
                                       x=float(row[6]), y=float(row[7]), gate=row[8], edge=row[9],
                                       arrival=number(row[10]), parent=row[11], slew=number(row[12])))
            elif kind == "net":
                lengths = {row[index]: float(row[index + 1]) for index in range(6, len(row) - 1, 2)}
                self.nets.append(dict(clock=row[1], name=row[2], driver=row[3], depth=int(row[4]),
                                      loads=int(row[5]), lengths=lengths))
        self.wire_of = {net["driver"]: sum(net["lengths"].values()) for net in self.nets}
        self.routed = any(net["lengths"] for net in self.nets)

    def clocks(self):
        found = {sink["clock"] for sink in self.sinks}
        return [clock for clock in CLOCK_ORDER if clock in found] + sorted(found - set(CLOCK_ORDER))

    def position(self, name, clock):
        if name == "-":
            return self.ports[clock][1:]
        node = self.cells.get(name) or self.gates.get(name)
        return node["x"], node["y"]

    def path(self, node, clock):
        """Tree cells and gates from the port down to the node's driver, port side first."""
        chain = []
        name = node["parent"]
        while name != "-":
            chain.append(name)
            parent = self.cells.get(name) or self.gates.get(name)
            name = parent["parent"]
        return list(reversed(chain))

    def region(self, x, y):
        if not self.keepouts:
            return "core"
        low = min(box[1] for box in self.keepouts)
        high = max(box[3] for box in self.keepouts)
        if y < low:
            return "south band"
        if y > high:
            return "north band"
        if any(box[0] <= x <= box[2] for box in self.keepouts):
            return "in the keep-outs"
        return "centre zone"


def table(title, header, rows, source):
    """An RST list-table."""
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(value) for value in row[1:])
    lines.append("")
    lines.append(f"Made by ``{source}``.")
    lines.append("")
    return "\n".join(lines)


def summary(values):
    if not values:
        return "-", "-", "-", "-"
    return min(values), max(values), statistics.mean(values), max(values) - min(values)


def family_drive(master):
    base = master.replace("sky130_fd_sc_hd__", "")
    match = re.match(r"(.+)_(\d+)$", base)
    return (match.group(1), int(match.group(2))) if match else (base, 0)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def stage_key(run):
    stage = run.stage
    return (STAGE_ORDER.index(stage) if stage in STAGE_ORDER else len(STAGE_ORDER), stage, run.corner)


def account(args):
    runs = sorted((Run(path) for path in args.runs), key=stage_key)
    structure = sorted((run for run in runs if run.stage == args.structure), key=lambda run: run.corner != args.corner)
    if not structure:
        sys.exit(f"FAIL no run of stage {args.structure}")
    base = structure[0]
    target = args.target
    out = []
    title = f"Clock trees of {args.layout}"
    out += [title, "=" * len(title), "", f"Written by scripts/clock_account.py ({target}). The structure is that of "
            f"{base.stage}.odb. Arrivals are taken midway between early and late, from the port's rising edge.", ""]

    # PORTS AND FLOORPLAN
    rows = []
    for clock in base.clocks():
        port, x, y = base.ports[clock]
        die = base.die
        edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        rows.append([clock, port, f"{x:.1f}", f"{y:.1f}", min(edges, key=edges.get)])
    out.append(table("Clock ports", ["clock", "port", "x um", "y um", "edge"], rows, target))

    # SINKS BY KIND
    kinds = collections.defaultdict(collections.Counter)
    for sink in base.sinks:
        if sink["kind"] == "register":
            label = sink["master"].replace("sky130_fd_sc_hd__", "")
        elif sink["kind"] == "bank":
            label = "bank " + sink["pin"].rsplit("/", 1)[1]
        else:
            label = "other " + sink["master"].replace("sky130_fd_sc_hd__", "")
        kinds[label][sink["clock"]] += 1
    for gate in base.gates.values():
        kinds["clock gates (" + gate["master"].replace("sky130_fd_sc_hd__", "") + ")"][gate["clock"]] += 1
    clocks = base.clocks()
    rows = [[label] + [kinds[label][clock] for clock in clocks] for label in sorted(kinds)]
    rows.append(["total"] + [sum(kinds[label][clock] for label in kinds) for clock in clocks])
    out.append(table("Sinks by kind", ["sink"] + clocks, rows, target))

    # TREE CELLS BY MASTER
    stages = []
    for run in runs:
        if run.stage not in [stage.stage for stage in stages]:
            stages.append(run)
    for clock in clocks:
        counts = collections.defaultdict(collections.Counter)
        for run in stages:
            for cell in run.cells.values():
                if cell["clock"] == clock:
                    counts[cell["master"]][run.stage] += 1
        order = sorted(counts, key=family_drive)
        rows = [[*family_drive(master)] + [counts[master][run.stage] for run in stages] for master in order]
        rows.append(["total", ""] + [sum(counts[master][run.stage] for master in counts) for run in stages])
        out.append(table(f"Tree cells of {clock} by master (buffers and inverters, gates apart)",
                         ["cell", "drive"] + [run.stage for run in stages], rows, target))

    # LEVELS
    routed = next((run for run in structure if run.routed), None)
    for clock in clocks:
        port_xy = base.ports[clock][1:]
        by_level = collections.defaultdict(list)
        for node in list(base.cells.values()) + list(base.gates.values()):
            if node["clock"] == clock:
                by_level[node["level"]].append(node)
        ending = collections.Counter(sink["depth"] for sink in base.sinks
                                     if sink["clock"] == clock and sink["kind"] == "register")
        banks = collections.Counter(sink["depth"] for sink in base.sinks
                                    if sink["clock"] == clock and sink["kind"] == "bank")
        rows = []
        for level in sorted(set(by_level) | set(ending)):
            nodes = by_level.get(level, [])
            buffers = [node for node in nodes if node["name"] in base.cells and "inv" not in node["master"]]
            inverters = [node for node in nodes if node["name"] in base.cells and "inv" in node["master"]]
            gates = [node for node in nodes if node["name"] in base.gates]
            fanouts = [node["fanout"] for node in nodes]
            wires = [routed.wire_of.get(node["name"], 0.0) for node in nodes] if routed else []
            distance = [manhattan(port_xy, (node["x"], node["y"])) for node in nodes]
            slews = [node["slew"] * 1e3 for node in nodes if node["slew"] is not None]
            rows.append([level, len(buffers), len(inverters), len(gates),
                         f"{statistics.mean(fanouts):.2f}" if fanouts else "-", max(fanouts) if fanouts else "-",
                         f"{statistics.mean(wires):.0f}" if wires else "-", f"{max(wires):.0f}" if wires else "-",
                         f"{statistics.mean(distance):.0f}" if distance else "-",
                         f"{max(slews):.0f}" if slews else "-", ending[level], banks[level]])
        depths = [sink["depth"] for sink in base.sinks if sink["clock"] == clock and sink["kind"] == "register"]
        bank_depths = [sink["depth"] for sink in base.sinks if sink["clock"] == clock and sink["kind"] == "bank"]
        note = f"registers at depth {min(depths)} to {max(depths)}"
        if bank_depths:
            note += f", bank clock pins at {min(bank_depths)} to {max(bank_depths)}"
        out.append(table(f"Levels of {clock} from the port ({note})",
                         ["level", "buffers", "inverters", "gates", "fanout mean", "fanout max",
                          "output wire mean um", "output wire max um", "distance from port um",
                          f"input slew max ps ({base.corner})", "registers below", "bank pins below"], rows, target))

    # CLOCK GATES
    below = collections.defaultdict(list)
    for sink in base.sinks:
        if sink["gate"] != "-":
            below[sink["gate"]].append(sink)
    gate_rows = []
    groups = collections.defaultdict(list)
    for name, gate in base.gates.items():
        sinks = below[name]
        if not sinks:
            continue
        centre = (statistics.mean(s["x"] for s in sinks), statistics.mean(s["y"] for s in sinks))
        span = (max(s["x"] for s in sinks) - min(s["x"] for s in sinks)) + \
            (max(s["y"] for s in sinks) - min(s["y"] for s in sinks))
        record = dict(gate=gate, sinks=len(sinks), distance=manhattan((gate["x"], gate["y"]), centre), span=span,
                      below=max(s["depth"] for s in sinks) - gate["level"])
        gate_rows.append(record)
        group = re.sub(r"\\?\[[0-9]+\\?\]|(?<=bank)[0-9]+", "[N]", name)
        groups[(gate["clock"], group)].append(record)
    rows = []
    for clock in clocks:
        records = [record for record in gate_rows if record["gate"]["clock"] == clock]
        if not records:
            continue
        for label, key in [("sinks per gate", "sinks"), ("gate to sink centroid um", "distance"),
                           ("sink span um (half perimeter)", "span"), ("level of the gate", None),
                           ("levels below the gate", "below")]:
            values = [record["gate"]["level"] if key is None else record[key] for record in records]
            rows.append([clock, label, len(values), f"{min(values):.0f}", f"{statistics.median(values):.0f}",
                         f"{statistics.mean(values):.1f}", f"{max(values):.0f}"])
    out.append(table("Clock gates (sky130_fd_sc_hd__sdlclkp), distances Manhattan",
                     ["clock", "figure", "gates", "min", "median", "mean", "max"], rows, target))
    bins = [(1, 1), (2, 16), (17, 32), (33, 64), (65, 128), (129, 256), (257, 10 ** 6)]
    rows = []
    for clock in clocks:
        records = [record for record in gate_rows if record["gate"]["clock"] == clock]
        if records:
            rows.append([clock] + [sum(1 for record in records if low <= record["sinks"] <= high)
                                   for low, high in bins])
    out.append(table("Clock gates by sinks below them", ["clock"] + [
        f"{low}" if low == high else (f"{low}-{high}" if high < 10 ** 6 else f"over {low - 1}") for low, high in bins],
        rows, target))
    rows = []
    for (clock, group), records in sorted(groups.items(), key=lambda item: min(r["gate"]["level"] for r in item[1])):
        levels = [record["gate"]["level"] for record in records]
        depth = [record["below"] for record in records]
        arrivals = [record["gate"]["arrival"] for record in records if record["gate"]["arrival"] is not None]
        rows.append([group.replace(".u_cell", ""), clock, len(records),
                     f"{statistics.mean(r['sinks'] for r in records):.0f}",
                     f"{min(levels)}-{max(levels)}", f"{min(depth)}-{max(depth)}",
                     f"{statistics.median(r['distance'] for r in records):.0f}",
                     f"{statistics.median(r['span'] for r in records):.0f}",
                     f"{min(arrivals):.2f}-{max(arrivals):.2f}" if arrivals else "-"])
    out.append(table(f"Clock gates by group, in order of level (arrival at the gate's CLK, {base.stage} at "
                     f"{base.corner})",
                     ["group", "clock", "gates", "sinks per gate", "level", "levels below", "distance um (median)",
                      "span um (median)", "arrival ns"], rows, target))

    # WIRE BY LAYER
    rows = []
    for run in runs:
        if not run.routed or run.corner != args.corner:
            continue
        for clock in run.clocks():
            lengths = collections.Counter()
            for net in run.nets:
                if net["clock"] == clock:
                    lengths.update(net["lengths"])
            rows.append([run.stage, clock] + [f"{lengths[layer]:.0f}" for layer in LAYERS] +
                        [f"{sum(lengths.values()):.0f}"])
    if rows:
        out.append(table("Routed clock wire by layer (um), port and gate outputs included",
                         ["stage", "clock"] + LAYERS + ["total"], rows, target))

    # INSERTION DELAY AND SKEW
    rows = []
    for run in runs:
        for clock in run.clocks():
            registers = [s["arrival"] for s in run.sinks if s["clock"] == clock and s["kind"] == "register"
                         and s["arrival"] is not None]
            missing = sum(1 for s in run.sinks if s["clock"] == clock and s["kind"] == "register"
                          and s["arrival"] is None)
            banks = [s["arrival"] for s in run.sinks if s["clock"] == clock and s["kind"] == "bank"
                     and s["arrival"] is not None]
            low, high, mean, skew = summary(registers)
            bank_low, bank_high, bank_mean, _ = summary(banks)
            fmt = (lambda value: value if isinstance(value, str) else f"{value:.3f}")
            rows.append([run.stage, run.corner, clock, "estimate" if run.parasitics.startswith("estimated")
                         else "extracted", len(registers) + missing, fmt(mean), fmt(low), fmt(high), fmt(skew),
                         fmt(bank_mean), fmt(bank_low), fmt(bank_high)])
    out.append(table("Insertion delay (ns) and register skew",
                     ["stage", "corner", "clock", "parasitics", "registers", "mean", "min", "max", "skew",
                      "banks mean", "banks min", "banks max"], rows, target))

    # WHAT THE PATHS ARE MADE OF
    # Every register's path from the port, its cells sorted into gates, branching
    # cells (fanout 2 or more), repeaters (fanout 1 over a long wire) and delay
    # cells (fanout 1 over a short one).
    rows = []
    region_rows = []
    for clock in clocks:
        port_xy = base.ports[clock][1:]
        counts = collections.defaultdict(list)
        regions = collections.defaultdict(list)
        for sink in base.sinks:
            if sink["clock"] != clock or sink["kind"] != "register":
                continue
            chain = base.path(sink, clock)
            kinds = collections.Counter()
            points = [port_xy]
            for name in chain:
                node = base.cells.get(name) or base.gates.get(name)
                points.append((node["x"], node["y"]))
                if name in base.gates:
                    kinds["gates"] += 1
                elif node["fanout"] >= 2:
                    kinds["branching"] += 1
                elif routed and routed.wire_of.get(name, 0.0) >= DELAY_WIRE_UM:
                    kinds["repeaters"] += 1
                else:
                    kinds["delay"] += 1
            points.append((sink["x"], sink["y"]))
            for key in ["gates", "branching", "repeaters", "delay"]:
                counts[key].append(kinds[key])
            counts["depth"].append(sink["depth"])
            counts["distance"].append(manhattan(port_xy, (sink["x"], sink["y"])))
            counts["path"].append(sum(manhattan(a, b) for a, b in zip(points, points[1:])))
            regions[base.region(sink["x"], sink["y"])].append((sink, kinds, counts["path"][-1]))
        for key, label in [("depth", "cells on the path"), ("branching", "branching cells (fanout 2 or more)"),
                           ("repeaters", f"repeaters (fanout 1, wire {DELAY_WIRE_UM:.0f} um or more)"),
                           ("delay", f"delay cells (fanout 1, wire under {DELAY_WIRE_UM:.0f} um)"),
                           ("gates", "clock gates"), ("distance", "port to register um (Manhattan)"),
                           ("path", "path length along the tree um")]:
            values = counts[key]
            rows.append([clock, label, f"{min(values):.0f}", f"{statistics.mean(values):.1f}", f"{max(values):.0f}"])
        for region, entries in sorted(regions.items()):
            arrivals = [entry[0]["arrival"] for entry in entries if entry[0]["arrival"] is not None]
            cells = sum(1 for node in list(base.cells.values()) + list(base.gates.values())
                        if node["clock"] == clock and base.region(node["x"], node["y"]) == region)
            region_rows.append([clock, region, len(entries), cells,
                                f"{statistics.mean(entry[0]['depth'] for entry in entries):.1f}",
                                f"{statistics.mean(entry[1]['repeaters'] for entry in entries):.1f}",
                                f"{statistics.mean(entry[1]['delay'] for entry in entries):.1f}",
                                f"{statistics.mean(manhattan(port_xy, (e[0]['x'], e[0]['y'])) for e in entries):.0f}",
                                f"{statistics.mean(entry[2] for entry in entries):.0f}",
                                f"{statistics.mean(arrivals):.3f}" if arrivals else "-"])
    class_rows = []
    for clock in clocks:
        classes = collections.Counter()
        for cell in base.cells.values():
            if cell["clock"] != clock:
                continue
            if cell["fanout"] >= 2:
                classes["branching"] += 1
            elif routed and routed.wire_of.get(cell["name"], 0.0) >= DELAY_WIRE_UM:
                classes["repeaters"] += 1
            else:
                classes["delay"] += 1
        slews = [sink["slew"] * 1e3 for sink in base.sinks if sink["clock"] == clock and sink["kind"] == "register"
                 and sink["slew"] is not None]
        class_rows.append([clock, classes["branching"], classes["repeaters"], classes["delay"],
                           f"{min(slews):.0f}", f"{statistics.mean(slews):.1f}", f"{max(slews):.0f}"])
    out.append(table(f"Register paths by kind of cell ({base.stage}; wire from {routed.stage if routed else 'none'})",
                     ["clock", "figure", "min", "mean", "max"], rows, target))
    out.append(table(f"Tree cells by role, and register clock pin slew at {base.corner} ({base.stage})",
                     ["clock", "branching (fanout 2 or more)", f"repeaters (fanout 1, wire {DELAY_WIRE_UM:.0f} um or more)",
                      "delay cells (fanout 1, shorter wire)", "slew min ps", "slew mean ps", "slew max ps"],
                     class_rows, target))
    out.append(table(f"Registers by region ({base.stage} at {base.corner})",
                     ["clock", "region", "registers", "tree cells and gates", "depth mean", "repeaters mean",
                      "delay cells mean", "distance from port um", "path along the tree um", "arrival mean ns"],
                     region_rows, target))
    print("\n".join(out))


def parse_breakdown(path):
    groups = {}
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"^\s*\* - (.+)$", line)
        if match and index + 1 < len(lines):
            value = re.match(r"^\s*- ([0-9.]+)$", lines[index + 1])
            if value:
                groups.setdefault(match.group(1), float(value.group(1)))
    total = re.search(r"^total ([0-9.]+) mW", "\n".join(lines), re.M)
    if total:
        groups["total"] = float(total.group(1))
    return groups


def power(args):
    values = collections.defaultdict(float)
    clocks = []
    for line in open(args.power).read().splitlines()[1:]:
        clock, group, item, value = line.split("\t")
        values[(clock, group, item)] += float(value)
        if clock not in clocks:
            clocks.append(clock)
    clocks = [clock for clock in CLOCK_ORDER if clock in clocks] + [c for c in clocks if c not in CLOCK_ORDER]
    groups = parse_breakdown(args.breakdown)
    target = args.target
    mw = (lambda value: value * 1e3)
    items = [
        ("tree cells, internal", "tree", "internal"),
        ("tree nets, switching of the wires", "tree", "switching_wire"),
        ("tree nets, switching of the load pins", "tree", "switching_pin"),
        ("clock gates, internal", "gate", "internal"),
        ("gate outputs, switching of the wires", "gate", "switching_wire"),
        ("gate outputs, switching of the load pins", "gate", "switching_pin"),
        ("flops, internal power due to the clock", "register", "internal_clock"),
    ]
    rows = []
    totals = collections.Counter()
    for label, group, item in items:
        row = [label]
        for clock in clocks:
            value = mw(values[(clock, group, item)])
            totals[clock] += value
            row.append(f"{value:.2f}")
        row.append(f"{sum(mw(values[(clock, group, item)]) for clock in clocks):.2f}")
        rows.append(row)
    rows.append(["total clock power"] + [f"{totals[clock]:.2f}" for clock in clocks] + [f"{sum(totals.values()):.2f}"])
    out = ["Clock power", "===========", "",
           f"Written by scripts/clock_account.py ({target}) from {args.power}.", ""]
    out.append(table("Clock power at ss_100C_1v60 with the workload's activity (mW)", ["part"] + clocks + ["all"],
                     rows, target))

    rows = []
    for label, group, item in [("tree cells, leakage", "tree", "leakage"), ("clock gates, leakage", "gate", "leakage"),
                               ("port nets, switching (no driving instance)", "port", "switching_wire"),
                               ("flops, internal with the simulated data", "register", "internal_full"),
                               ("flops, switching of their outputs", "register", "switching_full"),
                               ("banks, internal (Liberty)", "bank", "internal_full"),
                               ("banks, internal with the data held still", "bank", "internal_clock")]:
        value = sum(values[(clock, group, item)] for clock in clocks)
        if group == "port":
            value += sum(values[(clock, group, "switching_pin")] for clock in clocks)
        rows.append([label, f"{mw(value):.3f}"])
    for label, group, item, scale in [("tree nets, pin capacitance pF", "tree", "pin_cap", 1.0),
                                      ("tree nets, wire capacitance pF", "tree", "wire_cap", 1.0),
                                      ("gate outputs, pin capacitance pF", "gate", "pin_cap", 1.0),
                                      ("gate outputs, wire capacitance pF", "gate", "wire_cap", 1.0)]:
        value = sum(values[(clock, group, item)] for clock in clocks) * 1e12 * scale
        rows.append([label, f"{value:.1f}"])
    rows.append(["registers", f"{sum(values[(clock, 'register', 'sinks')] for clock in clocks):.0f}"])
    out.append(table("Beside the clock power (mW, or as named), all clocks", ["figure", "value"], rows, target))

    tree_group = groups.get("clock tree")
    own = sum(mw(values[(clock, group, item)]) for clock in clocks
              for group in ("tree", "gate") for item in ("internal", "switching_wire", "switching_pin"))
    rows = [["clock tree group of scripts/power_breakdown.py", f"{tree_group:.2f}" if tree_group else "-"],
            ["tree cells and gates, internal and switching, here", f"{own:.2f}"],
            ["sequential group", f"{groups.get('sequential', 0.0):.2f}"],
            ["flops' internal power due to the clock, here",
             f"{sum(mw(values[(clock, 'register', 'internal_clock')]) for clock in clocks):.2f}"],
            ["total clock power, here", f"{sum(totals.values()):.2f}"],
            ["total power of the estimate", f"{groups.get('total', 0.0):.2f}"]]
    out.append(table("Against the estimate's groups (mW)", ["figure", "mW"], rows, target))
    print("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", help="run tables of scripts/clock_account.tcl")
    parser.add_argument("--layout", default="", help="the layout folder, for the title")
    parser.add_argument("--structure", default="final", help="the stage whose structure is tabled")
    parser.add_argument("--corner", default="ss_100C_1v60", help="the corner of that stage's arrivals and slews")
    parser.add_argument("--target", default="", help="the make target named under each table")
    parser.add_argument("--power", help="the split of scripts/clock_power.tcl")
    parser.add_argument("--breakdown", help="scripts/power_breakdown.py's table on the same run")
    args = parser.parse_args()
    if args.power:
        power(args)
    else:
        account(args)


if __name__ == "__main__":
    main()
