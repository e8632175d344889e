#!/usr/bin/env python3
"""Compare two instance power tables row by row."""

import argparse
import collections
import csv
import sys


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"FAIL no instance rows in {path}")
    return {row["instance"]: row for row in rows}


def cell_kind(cell):
    base = cell.replace("sky130_fd_sc_hd__", "")
    return base.rsplit("_", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="table taken as right, such as sign-off's")
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--top", type=int, default=10, help="instances and cell kinds listed")
    parser.add_argument("--limit-pct", type=float, help="largest difference of the totals allowed")
    args = parser.parse_args()

    reference = read_table(args.reference)
    estimate = read_table(args.estimate)
    shared = reference.keys() & estimate.keys()
    only_reference = reference.keys() - estimate.keys()
    only_estimate = estimate.keys() - reference.keys()

    def mw(row, column="total_w"):
        return float(row[column]) * 1e3

    reference_total = sum(mw(row) for row in reference.values())
    estimate_total = sum(mw(row) for row in estimate.values())
    print(f"reference {reference_total:.2f} mW in {len(reference)} instances")
    print(f"estimate  {estimate_total:.2f} mW in {len(estimate)} instances")
    print(f"instances in both {len(shared)}, only in the reference {len(only_reference)} "
          f"({sum(mw(reference[name]) for name in only_reference):.3f} mW), only in the estimate "
          f"{len(only_estimate)} ({sum(mw(estimate[name]) for name in only_estimate):.3f} mW)")

    print()
    print(f"{'column':<12} {'reference':>10} {'estimate':>10} {'difference':>11} {'sum of |row differences|':>25}")
    for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
        left = sum(mw(reference[name], column) for name in shared)
        right = sum(mw(estimate[name], column) for name in shared)
        spread = sum(abs(mw(estimate[name], column) - mw(reference[name], column)) for name in shared)
        print(f"{column:<12} {left:10.3f} {right:10.3f} {right - left:+11.3f} {spread:25.3f}")

    kinds = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for name in shared:
        entry = kinds[cell_kind(reference[name]["cell"])]
        entry[0] += mw(reference[name])
        entry[1] += mw(estimate[name])
        entry[2] += 1
    print()
    print("cell kinds with the largest differences (mW)")
    print(f"{'kind':<14} {'count':>6} {'reference':>10} {'estimate':>10} {'difference':>11}")
    for kind, (left, right, count) in sorted(kinds.items(), key=lambda item: -abs(item[1][1] - item[1][0]))[:args.top]:
        print(f"{kind:<14} {count:6d} {left:10.3f} {right:10.3f} {right - left:+11.3f}")

    print()
    print("instances with the largest differences (uW)")
    ranked = sorted(shared, key=lambda name: -abs(mw(estimate[name]) - mw(reference[name])))
    for name in ranked[:args.top]:
        left = mw(reference[name]) * 1e3
        right = mw(estimate[name]) * 1e3
        print(f"  {name} ({reference[name]['cell']}): {left:.2f} against {right:.2f}")

    if args.limit_pct is not None:
        gap = 100 * (estimate_total - reference_total) / reference_total
        print()
        print(f"totals differ by {gap:+.2f}%, limit {args.limit_pct:g}%")
        if abs(gap) > args.limit_pct:
            sys.exit(f"FAIL the estimate is {gap:+.2f}% off the reference")


if __name__ == "__main__":
    main()
