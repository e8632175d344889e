#!/usr/bin/env python3
"""Break sign-off's instance power down by group and by unit."""

import argparse
import collections
import csv
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "CLK_N"}
MACRO_OUTPUT = re.compile(r"^dout[01]\[\d+\]$")
CHANNEL = re.compile(r"^g_channel\[(\d)\]\.u_channel\.(.*)$")
STAGES = {"u_cfd": "timing (CFD)", "u_energy": "energy", "u_capture": "capture", "raw_line": "delay line"}
GROUPS = ["clock tree", "sequential", "combinational", "macros (Liberty)"]


def unescape(name):
    return name.replace("\\", "")


def kind_of(cell):
    base = cell.replace("sky130_fd_sc_hd__", "")
    if cell.startswith("sky130_sram"):
        return "macro"
    if base.startswith(("sdlclkp", "dlclkp")):
        return "gate"
    if base.startswith(("sdf", "df", "edf", "sedf", "dlx", "dlr")):
        return "flop"
    return "logic"


def unit_of(name):
    match = CHANNEL.match(name)
    if match:
        head = re.split(r"[.\[$]", match.group(2))[0]
        return "channel " + STAGES.get(head, "trigger"), int(match.group(1))
    head = name.split(".")[0]
    if name.startswith("u_store.") and name.endswith("u_macro"):
        return "store macros", None
    if head == "u_regs" and name.startswith("u_regs.g_channel["):
        return "registers", None
    table = {"u_store": "store", "u_page_mgr": "page manager", "u_readout": "readout",
             "u_coinc": "coincidence", "u_regs": "registers", "u_apb": "bridge"}
    if head in table:
        return table[head], None
    if head.startswith("u_reset"):
        return "reset synchronizers", None
    if head.startswith("spare_"):
        return "spare cells", None
    return None, None


def read_def(path):
    """Each net's pins, and each instance's nets by pin."""
    nets = {}
    pins_of = collections.defaultdict(dict)
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END NETS"):
                section = None
                continue
            if section != "nets":
                continue
            if text.startswith("- "):
                current = unescape(text.split()[1])
                nets[current] = []
                text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
            if current is None:
                continue
            pin_text = text.split(" + ")[0] if not text.startswith("+") else ""
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pin_text):
                if inst == "PIN":
                    nets[current].append(("PIN", pin))
                    continue
                inst = unescape(inst)
                nets[current].append((inst, pin))
                pins_of[inst][pin] = current
            if text.startswith("+") or " + " in text or text.endswith(";"):
                current = None
    return nets, pins_of


def is_driver(pin):
    return pin in OUTPUT_PINS or bool(MACRO_OUTPUT.match(pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF it was computed on")
    parser.add_argument("--macro-mw", type=float, default=5.0, help="sign-off's estimate added for each macro")
    parser.add_argument("--expect-mw", type=float, help="sign-off's power figure, which the table must add up to")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit("FAIL no instance rows in " + args.instances)
    nets, pins_of = read_def(args.def_file)
    if not nets:
        sys.exit("FAIL no NETS section in " + args.def_file)

    cell_of = {row["instance"]: row["cell"] for row in rows}

    def driver_of(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and is_driver(pin):
                return inst
        return None

    # Clock tree cells drive nets named clknet*, and the trunk cells of release 5.0
    # nets named after their clock and region; a gate's output goes to one of its unit.
    clock_cells = set()
    for net, pins in nets.items():
        if net.startswith("clknet") or re.match(r"(clk_sample|pclk)_(centre|west|east)\w*_clk$", net):
            inst = driver_of(net)
            if inst and kind_of(cell_of.get(inst, "")) == "logic":
                clock_cells.add(inst)

    def sinks_below(inst, seen):
        found = collections.Counter()
        for pin, net in pins_of.get(inst, {}).items():
            if not is_driver(pin):
                continue
            for sink, sink_pin in nets.get(net, []):
                if sink == "PIN" or sink == inst or sink in seen:
                    continue
                seen.add(sink)
                if sink in clock_cells:
                    found.update(sinks_below(sink, seen))
                else:
                    found[unit_of(sink)[0] or "other"] += 1
        return found

    memo = {}

    def logic_unit(inst, depth=0):
        """A top-level repair cell belongs to the unit that drives its input."""
        if inst in memo:
            return memo[inst]
        unit = unit_of(inst)[0]
        if unit is None and depth < 40:
            unit = "ports"
            for pin, net in pins_of.get(inst, {}).items():
                if is_driver(pin):
                    continue
                source = driver_of(net)
                if source is not None:
                    unit = logic_unit(source, depth + 1)
                    break
        memo[inst] = unit
        return unit

    group_mw = collections.Counter()
    leakage_mw = 0.0
    unit_mw = collections.defaultdict(collections.Counter)
    channel_mw = collections.defaultdict(collections.Counter)
    flops = collections.Counter()
    macros = 0
    for row in rows:
        inst, cell = row["instance"], row["cell"]
        dynamic = (float(row["internal_w"]) + float(row["switching_w"])) * 1e3
        leakage = float(row["leakage_w"]) * 1e3
        leakage_mw += leakage
        kind = kind_of(cell)
        if inst in clock_cells or kind == "gate":
            group = "clock tree"
        elif kind == "flop":
            group = "sequential"
            flops[unit_of(inst)[0] or "other"] += 1
        elif kind == "macro":
            group = "macros (Liberty)"
            macros += 1
        else:
            group = "combinational"
        group_mw[group] += dynamic
        if inst in clock_cells:
            share = sinks_below(inst, {inst})
            count = sum(share.values())
            for unit, number in share.items():
                unit_mw[unit]["clock tree"] += dynamic * number / count if count else 0.0
            if not count:
                unit_mw["other"]["clock tree"] += dynamic
            continue
        unit, channel = unit_of(inst)
        if unit is None:
            unit = logic_unit(inst)
        unit_mw[unit][group] += dynamic
        unit_mw[unit]["leakage"] += leakage
        if channel is not None:
            channel_mw[unit][channel] += dynamic + leakage
    estimate = macros * args.macro_mw
    total = sum(group_mw.values()) + leakage_mw + estimate

    if args.title:
        print(args.title)
        print("=" * len(args.title))
        print()
    print(".. list-table:: By group (mW)")
    print("   :header-rows: 1")
    print()
    print("   * - group\n     - mW\n     - share")
    for group in GROUPS:
        print(f"   * - {group}\n     - {group_mw[group]:.2f}\n     - {100 * group_mw[group] / total:.1f}%")
    print(f"   * - macro estimate ({macros} x {args.macro_mw:g} mW)\n     - {estimate:.2f}\n     - {100 * estimate / total:.1f}%")
    print(f"   * - leakage\n     - {leakage_mw:.2f}\n     - {100 * leakage_mw / total:.1f}%")
    print(f"   * - total\n     - {total:.2f}\n     - 100%")
    print()
    print(".. list-table:: By unit (mW), channel rows summed over the eight channels")
    print("   :header-rows: 1")
    print()
    print("   * - unit\n     - flops\n     - clock tree\n     - sequential\n     - combinational\n"
          "     - macros\n     - leakage\n     - total\n     - per channel, least to most")
    order = sorted(unit_mw, key=lambda unit: -sum(unit_mw[unit].values()))
    for unit in order:
        values = unit_mw[unit]
        macro = values["macros (Liberty)"] + (estimate if unit == "store macros" else 0.0)
        line = sum(values[g] for g in GROUPS) + values["leakage"] + (estimate if unit == "store macros" else 0.0)
        spread = ""
        if unit in channel_mw:
            numbers = sorted(channel_mw[unit].values())
            spread = f"{numbers[0]:.2f} to {numbers[-1]:.2f}"
        print(f"   * - {unit}\n     - {flops[unit]}\n     - {values['clock tree']:.2f}\n     - {values['sequential']:.2f}\n"
              f"     - {values['combinational']:.2f}\n     - {macro:.2f}\n     - {values['leakage']:.2f}\n"
              f"     - {line:.2f}\n     - {spread}")
    print()
    print(f"total {total:.2f} mW")
    if args.expect_mw is not None and abs(total - args.expect_mw) > 0.1:
        sys.exit(f"FAIL the table adds up to {total:.2f} mW, not sign-off's {args.expect_mw:.2f} mW")


if __name__ == "__main__":
    main()
