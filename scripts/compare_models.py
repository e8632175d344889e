#!/usr/bin/env python3
"""Timing arcs of two timing models of the block side by side, by port group."""

import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from check_models import arcs, children, model_cell, model_pins, table_values  # noqa: E402

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def worst_arcs(path, top):
    """{(pin, related pin, timing type): largest table value, ns}."""
    _, cell, types = model_cell(path, top)
    pins, _ = model_pins(cell, types)
    found = {}
    for name, pin in pins.items():
        for related, kind, timing in arcs(pin):
            values = [value for table in TABLES for node in children(timing, table) for value in table_values(node)]
            if values:
                found[(name, str(related), str(kind))] = max(values)
    if not found:
        sys.exit(f"FAIL no timing arcs in {path}")
    return found


def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="ppu")
    args = parser.parse_args()
    before = worst_arcs(args.before, args.top)
    after = worst_arcs(args.after, args.top)
    lost = sorted(set(before) - set(after))
    gained = sorted(set(after) - set(before))
    groups = {}
    for key in sorted(set(before) & set(after)):
        name, related, kind = key
        label = (group_of(name), related, kind)
        groups.setdefault(label, []).append(after[key] - before[key])
    print(f"{'ports':<16} {'clock':<12} {'arc':<16} {'arcs':>5} {'least ns':>9} {'most ns':>9}")
    for (name, related, kind), changes in sorted(groups.items()):
        print(f"{name:<16} {str(related):<12} {kind:<16} {len(changes):5d} {min(changes):+9.3f} {max(changes):+9.3f}")
    print(f"arcs only before: {len(lost)} {lost[:4]}; only after: {len(gained)} {gained[:4]}")


if __name__ == "__main__":
    main()
