#!/usr/bin/env python3
"""Figures of two sign-off runs side by side, as a table for a run record."""

import argparse
import json
import sys

ROWS = [
    ("workload power (mW)", "power_mw", 1),
    ("clock tree (mW)", "clock_power_mw", 2),
    ("sequential (mW)", "sequential_power_mw", 2),
    ("combinational (mW)", "combinational_power_mw", 2),
    ("macros, with 5 mW each (mW)", "macro_power_mw", 2),
    ("leakage (mW)", "leakage_power_mw", 2),
    ("setup slack, func, ss (ns)", "setup_slack_func_ss_100C_1v60_ns", 3),
    ("setup slack, shift, ss (ns)", "setup_slack_shift_ss_100C_1v60_ns", 3),
    ("hold slack, func, ff (ns)", "hold_slack_func_ff_n40C_1v95_ns", 3),
    ("hold slack, shift, ff (ns)", "hold_slack_shift_ff_n40C_1v95_ns", 3),
    ("clk_sample mean arrival, ss (ns)", "clock_arrival_clk_sample_func_ss_100C_1v60_ns", 2),
    ("netlist cells for sign-off", "synth_cells", 0),
    ("registers", "registers", 0),
    ("placed cells", "placed_cells", 0),
    ("cell area (um2)", "cell_area_um2", 0),
    ("utilization (%)", "utilisation_pct", 1),
    ("wire length (um)", "wire_length_um", 0),
    ("vias", "vias", 0),
    ("static IR drop, ss (mV)", "ir_drop_mv", 2),
    ("DRC violations", "drc_violations", 0),
    ("router violations", "router_violations", 0),
]


def figures(path):
    try:
        return json.load(open(path))["figures"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    args = parser.parse_args()
    before = figures(args.before)
    after = figures(args.after)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print(f"   * - figure\n     - {args.names[0]}\n     - {args.names[1]}")
    missing = []
    for label, key, digits in ROWS:
        if key not in before or key not in after:
            missing.append(key)
            continue
        cells = []
        for value in (before[key], after[key]):
            cells.append(f"{value:,.{digits}f}" if digits else f"{round(value):,}")
        print(f"   * - {label}\n     - {cells[0]}\n     - {cells[1]}")
    if missing:
        sys.exit(f"FAIL figures missing: {missing}")


if __name__ == "__main__":
    main()
