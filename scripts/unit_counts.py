#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

UNITS = [
    "ppu_channel", "ch_cfd", "ch_energy", "ch_capture", "ppu_coinc",
    "ppu_page_mgr", "ppu_store", "ppu_readout", "ppu_regs", "ppu_apb",
]
CELL_PREFIX = "sky130_fd_sc_hd__"
MACRO_PREFIX = "sky130_sram_"
FLOP = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl[xr])")
FILLER = re.compile(r"sky130_fd_sc_hd__(conb|buf|clkbuf|dlygate|dlymetal)")

MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)")
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+\s|[\w$\[\].]+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def fail(message):
    print(f"unit_counts: {message}", file=sys.stderr)
    sys.exit(1)


def base_name(module):
    return re.split(r"__|\$", module.lstrip("\\"), maxsplit=1)[0]


def parse(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            if line.lstrip().startswith("//"):
                continue
            found = MODULE.match(line)
            if found:
                current = {"cells": 0, "flops": 0, "logic": 0, "macros": 0, "children": []}
                modules[found.group(1)] = current
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if not found or found.group(1) in KEYWORDS:
                continue
            if current is None:
                fail(f"{path}:{number}: an instance outside a module")
            kind = found.group(1)
            if kind.startswith(MACRO_PREFIX):
                current["macros"] += 1
            elif kind.startswith(CELL_PREFIX):
                current["cells"] += 1
                if FLOP.match(kind):
                    current["flops"] += 1
                elif not FILLER.match(kind):
                    current["logic"] += 1
            else:
                current["children"].append(kind)
    return modules


def tally(modules, top):
    if top not in modules:
        fail(f"no module {top} in the netlist")
    totals = defaultdict(lambda: defaultdict(int))

    def walk(module, unit):
        if module not in modules:
            fail(f"module {module} is instantiated but not defined")
        base = base_name(module)
        if base in UNITS:
            unit = base
            totals[unit]["instances"] += 1
        entry = modules[module]
        for key in ("cells", "flops", "logic", "macros"):
            totals[unit][key] += entry[key]
        for child in entry["children"]:
            walk(child, unit)

    walk(top, "top level")
    return totals


def main():
    parser = argparse.ArgumentParser(description="Count cells and flops of each unit in a netlist with its hierarchy kept.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ppu")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    totals = tally(parse(args.netlist), args.top)
    rows = [unit for unit in UNITS if unit in totals] + ["top level"]
    missing = [unit for unit in UNITS if unit not in totals]

    title = f"{args.label} " if args.label else ""
    print(f"{title}{'unit':<14} {'inst':>5} {'cells':>8} {'per inst':>9} {'flops':>7} {'flops/inst':>10} "
          f"{'no buf/tie':>10} {'macros':>7}")
    grand = defaultdict(int)
    for unit in rows:
        data = totals[unit]
        count = max(data["instances"], 1)
        print(f"{title}{unit:<14} {data['instances']:>5} {data['cells']:>8} {data['cells'] / count:>9.0f} "
              f"{data['flops']:>7} {data['flops'] / count:>10.0f} {data['flops'] + data['logic']:>10} {data['macros']:>7}")
        for key in ("cells", "flops", "logic", "macros"):
            grand[key] += data[key]
    print(f"{title}{'total':<14} {'':>5} {grand['cells']:>8} {'':>9} {grand['flops']:>7} {'':>10} "
          f"{grand['flops'] + grand['logic']:>10} {grand['macros']:>7}")
    if missing:
        print(f"{title}not found: {', '.join(missing)}")
    if grand["cells"] == 0:
        fail("no cells counted")


if __name__ == "__main__":
    main()
