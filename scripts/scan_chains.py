#!/usr/bin/env python3
import argparse
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
BUFFER = re.compile(r"^(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|bufbuf)_\d+$")
INVERTER = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"^s[a-z]*df[a-z]*_\d+$")
PLAIN_FLOP = re.compile(r"^e?df[a-z]*_\d+$")
LOCKUP = re.compile(r"^dlx[a-z]*_\d+$")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"(?:^|[\s,(])\.\w+\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"|\{[^{}]*\})?\s*\)")


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"scan chains: module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    body = re.sub(r"//[^\n]*", "", body)

    cells = {}
    drivers = {}
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
            continue
        if statement.startswith("assign"):
            sys.exit(f"scan chains: assign statements are not traced: {statement[:80]}")
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"scan chains: unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        found = CONNECTION.findall(connections)
        if len(found) != len(PIN.findall(connections)):
            sys.exit(f"scan chains: unparsed connection of {name}")
        pins = {pin: net.strip() for pin, net in found if net}
        cells[name] = (master, pins)
        if master.startswith(CELL_PREFIX):
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    drivers.setdefault(net, []).append((name, pin))
    return cells, drivers


def trace(chain, cells, drivers, scan_in, scan_out):
    net = scan_out
    order = []
    inverted = False
    latches = 0
    seen = set()
    while net != scan_in:
        found = drivers.get(net, [])
        if len(found) != 1:
            raise ValueError(f"chain {chain}: net {net} has {len(found)} drivers")
        name, pin = found[0]
        if name in seen:
            raise ValueError(f"chain {chain}: loop through {name}")
        seen.add(name)
        master, pins = cells[name]
        kind = master[len(CELL_PREFIX):]
        if BUFFER.match(kind):
            net = pins["A"]
        elif INVERTER.match(kind):
            inverted = not inverted
            net = pins["A"]
        elif SCAN_FLOP.match(kind) and pin in ("Q", "Q_N"):
            if pin == "Q_N":
                inverted = not inverted
            order.append(name)
            net = pins.get("SCD")
        elif LOCKUP.match(kind) and pin == "Q":
            latches += 1
            order.append(name + " (lockup)")
            net = pins.get("D")
        else:
            raise ValueError(f"chain {chain}: reached {name} ({master}) pin {pin}")
        if net is None:
            raise ValueError(f"chain {chain}: {name} has an open scan input")
    order.reverse()
    return order, inverted, latches


def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths of a flat netlist, traced back from each scan output.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ppu")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True, help="lengths for the testbench")
    parser.add_argument("--order", help="flop order of every chain")
    parser.add_argument("--off-chain", default="", help="name prefix of spare flops, which stay off the chains")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist, args.top)

    # EVERY FLOP ON A CHAIN
    scan_flops = set()
    plain_flops = []
    for name, (master, _) in cells.items():
        kind = master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else ""
        if SCAN_FLOP.match(kind):
            scan_flops.add(name)
        elif PLAIN_FLOP.match(kind):
            plain_flops.append(name)

    errors = []
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")

    results = []
    on_chain = set()
    for chain in range(args.chains):
        try:
            order, inverted, latches = trace(chain, cells, drivers, f"scan_in[{chain}]", f"scan_out[{chain}]")
        except ValueError as error:
            errors.append(str(error))
            continue
        flops = [name for name in order if not name.endswith(" (lockup)")]
        twice = on_chain.intersection(flops)
        if twice:
            errors.append(f"chain {chain}: {len(twice)} flops also on another chain")
        on_chain.update(flops)
        results.append((chain, order, len(flops), inverted, latches))

    # SPARE FLOPS
    # They stay off the chains until a fix takes one into use, which joins its
    # clock to the tree and must stitch it into a chain.
    named = {name for name in scan_flops if args.off_chain and name.startswith(args.off_chain)}
    in_use = {name for name in named if not cells[name][1].get("CLK", args.off_chain).startswith(args.off_chain)}
    spares = named - in_use
    if spares & on_chain:
        errors.append(f"{len(spares & on_chain)} spare flops on a chain, first {sorted(spares & on_chain)[0]}")
    if in_use - on_chain and len(results) == args.chains:
        errors.append(f"{len(in_use - on_chain)} spare flops in use on no chain, first {sorted(in_use - on_chain)[0]}")
    if args.off_chain and not named:
        errors.append(f"no spare flops named {args.off_chain}*")

    missing = scan_flops - on_chain - spares - in_use
    if missing and len(results) == args.chains:
        errors.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")

    # REPORT
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverted':>8}")
    for chain, _, length, inverted, latches in results:
        print(f"{chain:>5} {length:>6} {latches:>7} {'yes' if inverted else 'no':>8}")
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chain)}, spares off the chains {len(spares)}"
          + (f", spares in use on chains {len(in_use & on_chain)}" if in_use else ""))
    if errors:
        for error in errors:
            print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)

    with open(args.out, "w") as out:
        for chain, _, length, inverted, latches in results:
            out.write(f"{chain} {length} {int(inverted)} {latches}\n")
    if args.order:
        with open(args.order, "w") as out:
            for chain, order, _, _, _ in results:
                out.write(f"chain {chain}\n")
                out.writelines(f"  {name}\n" for name in order)


if __name__ == "__main__":
    main()
