#!/usr/bin/env python3
import argparse
import collections
import re
import statistics

CLASSES = ("trunk", "gate input", "gated", "leaf")
LAYERS = ("met1", "met2", "met3", "met4")


def read_paths(path):
    sinks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        steps = []
        for field in fields[3:]:
            pin, master, net, time = field.split("|")
            steps.append((pin, master, net, float(time)))
        sinks[fields[0]] = (float(fields[2]), steps)
    return sinks


def net_classes(steps):
    gate = None
    for index, (pin, master, net, time) in enumerate(steps):
        if "dlclkp" in master and pin.endswith("/CLK"):
            gate = index
    classes = {}
    for index in range(0, len(steps), 2):
        net = steps[index][2]
        if index == len(steps) - 1:
            classes[net] = "leaf"
        elif gate is None or index < gate:
            classes[net] = "trunk"
        elif index == gate:
            classes[net] = "gate input"
        else:
            classes[net] = "gated"
    name = steps[gate][0].rsplit("/", 1)[0] if gate is not None else None
    return classes, name


# Delay of each net as seen on one path: the cell that drives it and the wire to the next pin.
def net_delays(steps):
    delays = {}
    for index in range(1, len(steps), 2):
        net = steps[index][2]
        cell = steps[index][3] - steps[index - 1][3]
        wire = steps[index + 1][3] - steps[index][3] if index + 1 < len(steps) else 0.0
        delays[net] = (cell, wire)
    first = steps[0]
    delays.setdefault("port", (0.0, first[3]))
    return delays


def read_def_lengths(path, wanted):
    lengths = {}
    units = 1000
    in_nets = False
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if words[0] == "NETS":
            in_nets = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if not in_nets:
            continue
        if words[0] == "-":
            name = words[1] if words[1] in wanted else None
            if name:
                lengths[name] = collections.Counter()
        if name is None:
            continue
        match = re.search(r"(?:ROUTED|NEW) (met\d)(?: TAPER)? (.*)", line)
        if match and "RECT" not in line:
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", match.group(2))
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    lengths[name][match.group(1)] += (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny
        if line.rstrip().endswith(";"):
            name = None
    return lengths


def group_name(gate):
    if gate is None:
        return "(no gate)"
    return re.sub(r"\\?\[\d+\\?\]", "[N]", gate).replace("\\", "").replace(".u_cell", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate", help="clock paths of the tree stage")
    parser.add_argument("routed", help="clock paths of the routed block")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the layers of the clock nets")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    estimate = read_paths(args.estimate)
    routed = read_paths(args.routed)
    names = [name for name in routed if name in estimate]
    rows = []
    for name in names:
        before, before_steps = estimate[name]
        after, after_steps = routed[name]
        classes, gate = net_classes(after_steps)
        old = net_delays(before_steps)
        new = net_delays(after_steps)
        change = collections.defaultdict(float)
        by_net = {}
        for net, (cell, wire) in new.items():
            old_cell, old_wire = old.get(net, (0.0, 0.0))
            kind = classes.get(net, "trunk")
            change[kind + " cell"] += cell - old_cell
            change[kind + " wire"] += wire - old_wire
            by_net[net] = cell - old_cell + wire - old_wire
        rows.append((name, before, after, gate, change, by_net, list(new)))

    def spread(values):
        return max(values) - min(values)

    drift = [row[2] - row[1] for row in rows]
    print(f"sinks {len(rows)}: estimate skew {spread([r[1] for r in rows]):.3f} ns, "
          f"routed skew {spread([r[2] for r in rows]):.3f} ns")
    print(f"routed minus estimate: mean {statistics.mean(drift):+.3f} ns, sd {statistics.pstdev(drift):.3f} ns, "
          f"from {min(drift):+.3f} to {max(drift):+.3f} ns")

    # CHANGE BY NET CLASS
    variance = statistics.pvariance(drift)
    mean_drift = statistics.mean(drift)
    print(f"\n{'part':<18} {'mean ns':>8} {'sd ns':>7} {'share':>6}")
    for kind in CLASSES:
        for part in ("cell", "wire"):
            values = [row[4].get(f"{kind} {part}", 0.0) for row in rows]
            mean = statistics.mean(values)
            covariance = sum((v - mean) * (d - mean_drift) for v, d in zip(values, drift)) / len(values)
            print(f"{kind + ' ' + part:<18} {mean:+8.3f} {statistics.pstdev(values):7.3f} {covariance / variance:6.2f}")

    # CHANGE BY GATED GROUP
    groups = collections.defaultdict(list)
    for row in rows:
        groups[group_name(row[3])].append(row)
    print(f"\n{'gated group':<55} {'sinks':>5} {'est ns':>7} {'routed':>7} {'change':>7}")
    for group, members in sorted(groups.items(), key=lambda item: statistics.mean(r[2] - r[1] for r in item[1])):
        print(f"{group:<55} {len(members):5d} {statistics.mean(r[1] for r in members):7.3f} "
              f"{statistics.mean(r[2] for r in members):7.3f} {statistics.mean(r[2] - r[1] for r in members):+7.3f}")

    # LAYERS OF THE CLOCK NETS
    lengths = {}
    if args.def_file:
        wanted = {net for row in rows for net in row[6]}
        lengths = read_def_lengths(args.def_file, wanted)
        totals = collections.defaultdict(collections.Counter)
        for row in rows:
            classes, gate = net_classes(routed[row[0]][1])
            for net, kind in classes.items():
                totals[kind][net] = 1
        print(f"\n{'net class':<11} {'nets':>5} " + " ".join(f"{layer + ' um':>9}" for layer in LAYERS))
        for kind in CLASSES:
            used = collections.Counter()
            for net in totals[kind]:
                used.update(lengths.get(net, {}))
            print(f"{kind:<11} {len(totals[kind]):5d} " + " ".join(f"{used[layer]:9.0f}" for layer in LAYERS))

    # EARLIEST AND LATEST
    ordered = sorted(rows, key=lambda row: row[2])
    header = f"\n{'sink':<55} {'gated group':<42} {'est':>6} {'routed':>6} {'change':>6} {'trunk':>6} {'gated':>6}"
    if lengths:
        header += f" {'met3':>5} {'met4':>5}"
    for title, part in (("earliest", ordered[:args.count]), ("latest", ordered[-args.count:])):
        print(f"\n{title}{header}")
        for name, before, after, gate, change, by_net, nets in part:
            line = (f"{name.replace(chr(92), '')[:55]:<55} {group_name(gate)[:42]:<42} {before:6.3f} {after:6.3f} "
                    f"{after - before:+6.3f} {change['trunk cell'] + change['trunk wire']:+6.3f} "
                    f"{change['gated cell'] + change['gated wire']:+6.3f}")
            if lengths:
                line += (f" {sum(lengths.get(n, {}).get('met3', 0) for n in nets):5.0f}"
                         f" {sum(lengths.get(n, {}).get('met4', 0) for n in nets):5.0f}")
            top = max(by_net, key=by_net.get)
            print(f"{line}  {top} {by_net[top]:+.3f}")


if __name__ == "__main__":
    main()
