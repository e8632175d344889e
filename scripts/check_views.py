#!/usr/bin/env python3
"""Check the hand-off views of a block: files present, abstract pins against the netlist ports."""
import argparse
import os
import re
import sys


def netlist_ports(path, top):
    """Port bits of the top module, by name."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if start is None:
        return None
    body = text[start.end():text.index("endmodule", start.end())]
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        names = [name.strip() for name in match.group(4).split(",")]
        for name in names:
            if match.group(2) is None:
                ports.add(name)
            else:
                first, last = int(match.group(2)), int(match.group(3))
                for bit in range(min(first, last), max(first, last) + 1):
                    ports.add(f"{name}[{bit}]")
    return ports


def abstract_pins(path, top):
    """{pin: (use, layers)} and the obstructed layers of the macro."""
    pins = {}
    obstructed = set()
    macro = pin = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != top:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["SIGNAL", set()]
            elif pin and words[0] == "USE":
                pins[pin][0] = words[1]
            elif pin and words[0] == "LAYER":
                pins[pin][1].add(words[1])
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "LAYER":
                obstructed.add(words[1])
            elif in_obs and words[0] == "END":
                in_obs = False
    return pins, obstructed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply-layer", default="met5")
    parser.add_argument("--obstructed", nargs="+", default=["met1", "met2", "met3", "met4"])
    args = parser.parse_args()
    failures = []

    # FILES
    for path in args.files:
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        print(f"{path}: {size} bytes")
        if size == 0:
            failures.append(f"{path} is missing or empty")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)

    # PINS
    ports = netlist_ports(args.netlist, args.top)
    pins, obstructed = abstract_pins(args.lef, args.top)
    if not ports:
        failures.append(f"no ports of {args.top} in {args.netlist}")
    signal = {name for name, (use, _) in pins.items() if use == "SIGNAL"}
    print(f"abstract: {len(signal)} signal pins, netlist: {len(ports or ())} port bits")
    if ports and signal != ports:
        missing = sorted(ports - signal)[:5]
        extra = sorted(signal - ports)[:5]
        failures.append(f"signal pins differ from the netlist ports (missing {missing}, extra {extra})")

    # SUPPLIES
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins:
            failures.append(f"no {name} pin")
        elif pins[name][0] != use or pins[name][1] != {args.supply_layer}:
            failures.append(f"{name} is {pins[name][0]} on {sorted(pins[name][1])}")
        else:
            print(f"{name}: {use} on {args.supply_layer}")

    # OBSTRUCTIONS
    uncovered = [layer for layer in args.obstructed if layer not in obstructed]
    if uncovered:
        failures.append(f"no obstruction on {uncovered}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"views: {len(args.files)} files, PASS")


if __name__ == "__main__":
    main()
