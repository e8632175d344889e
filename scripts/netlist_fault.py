#!/usr/bin/env python3
import argparse
import re
import sys


def chain_members(order_path, chain):
    members = []
    current = None
    for line in open(order_path):
        if line.startswith("chain "):
            current = int(line.split()[1])
        elif current == chain and not line.strip().endswith("(lockup)"):
            members.append(line.strip())
    return members


def find_instance(text, name):
    match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not match:
        sys.exit(f"netlist fault: instance {name} not found")
    end = text.index(";", match.end())
    return match.start(), end


def pin_net(text, span, pin):
    match = re.compile(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, span[0], span[1])
    if not match:
        sys.exit(f"netlist fault: no pin {pin} at {text[span[0]:span[0] + 60].strip()}")
    return match


def driver(text, net):
    match = re.search(r"\.(?:X|Y|GCLK)\(\s*" + re.escape(net.strip()) + r"\s*\)", text)
    if not match:
        sys.exit(f"netlist fault: no driver of {net.strip()}")
    start = text.rfind(";", 0, match.start()) + 1
    head = re.match(r"\s*(\S+)\s+(\\\S+\s|[^\s(]+)", text[start:match.start()])
    return head.group(1), head.group(2), (start, text.index(";", match.end()))


def gate_select(text, macro_name, port):
    macro = find_instance(text, macro_name)
    net = pin_net(text, macro, f"clk{port}").group(1)

    # back through the clock tree, whose inverters come in pairs
    cell, name, span = driver(text, net)
    while re.fullmatch(r"sky130_fd_sc_hd__(clkbuf|buf|clkdlybuf\w+|clkinv|clkinvlp|inv)_\d+", cell):
        net = pin_net(text, span, "A").group(1)
        cell, name, span = driver(text, net)
    if not re.fullmatch(r"sky130_fd_sc_hd__s?dlclkp_\d+", cell):
        sys.exit(f"netlist fault: clk{port} of {macro_name.strip()} comes from {cell} {name.strip()}, not a clock gate")

    select = pin_net(text, macro, f"csb{port}").group(1)
    enable = pin_net(text, span, "GATE")
    text = text[:enable.start(1)] + "fault_gate_enable" + text[enable.end(1):]
    inverter = ("\n wire fault_gate_enable;"
                f"\n sky130_fd_sc_hd__inv_1 fault_gate_inverter (.A({select}),\n    .Y(fault_gate_enable));")
    print(f"netlist fault: {name.strip()} GATE takes the inverted csb{port} of {macro_name.strip()}")
    return text[:span[0]] + inverter + text[span[0]:]


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with one fault, for checks that must fail.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--order", help="flop order written by scan_chains.py")
    parser.add_argument("--chain", type=int)
    parser.add_argument("--position", type=int, help="flop index in the chain, from scan_in")
    parser.add_argument("--instance", help="the flop itself, in place of --position")
    parser.add_argument("--macro", help="store macro instance, for store-select and gate-select")
    parser.add_argument("--port", type=int, choices=[0, 1], default=1, help="macro port, for gate-select")
    parser.add_argument("--fault", choices=["sce-low", "skip", "store-select", "gate-select"], required=True,
                        help="sce-low ties the flop's scan enable low, skip feeds the next flop past it, "
                             "store-select ties the macro's read select low as if it had no scan gate, "
                             "gate-select opens the clock gate of the macro's port only while the port is "
                             "selected, so no edge follows an access")
    args = parser.parse_args()
    text = open(args.netlist).read()

    if args.fault == "store-select":
        if not args.macro:
            sys.exit("netlist fault: store-select needs --macro")
        select = pin_net(text, find_instance(text, args.macro), "csb1")
        text = text[:select.start(1)] + "1'b0" + text[select.end(1):]
        print(f"netlist fault: {args.macro.strip()} csb1 tied low")
        with open(args.out, "w") as out:
            out.write(text)
        return

    if args.fault == "gate-select":
        if not args.macro:
            sys.exit("netlist fault: gate-select needs --macro")
        with open(args.out, "w") as out:
            out.write(gate_select(text, args.macro, args.port))
        return

    if args.order is None or args.chain is None or (args.position is None and args.instance is None):
        sys.exit(f"netlist fault: {args.fault} needs --order, --chain and --position or --instance")
    members = chain_members(args.order, args.chain)
    if args.instance is not None:
        names = [member.lstrip("\\").strip() for member in members]
        if args.instance not in names:
            sys.exit(f"netlist fault: {args.instance} is not on chain {args.chain}")
        args.position = names.index(args.instance)
    if not 0 <= args.position < len(members) - 1:
        sys.exit(f"netlist fault: chain {args.chain} has {len(members)} flops")
    target = members[args.position]

    if args.fault == "sce-low":
        span = find_instance(text, target)
        enable = pin_net(text, span, "SCE")
        text = text[:enable.start(1)] + "1'b0" + text[enable.end(1):]
        print(f"netlist fault: {target} SCE tied low")
    else:
        follower = members[args.position + 1]
        skipped_input = pin_net(text, find_instance(text, target), "SCD").group(1)
        data = pin_net(text, find_instance(text, follower), "SCD")
        text = text[:data.start(1)] + skipped_input + text[data.end(1):]
        print(f"netlist fault: {follower} SCD takes {skipped_input.strip()}, {target} left off chain {args.chain}")

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
