#!/usr/bin/env python3
import argparse
import random
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
WIDTH = 256
MASK = (1 << WIDTH) - 1


def fail(message):
    sys.exit(f"eco cones: {message}")


# LIBERTY
# Only what the cones need: pin directions, output functions, and whether a
# cell holds state (flop, latch, clock gate).
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in open(path):
            line = line.split("/*")[0].strip()
            group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            depth += line.count("{") - line.count("}")
            if group:
                kind, name = group.groups()
                name = name.strip().strip('"')
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "state": False})
                    cell_depth = depth
                elif cell is not None and kind in ("pin", "bus") and pin is None:
                    pin = re.sub(r"\[.*\]$", "", name)
                    pin_depth = depth
                    cell["pins"].setdefault(pin, {"direction": None, "function": None})
                elif cell is not None and kind in ("ff", "latch", "statetable"):
                    cell["state"] = True
            elif attribute and cell is not None:
                key, value = attribute.groups()
                if key == "clock_gating_integrated_cell":
                    cell["state"] = True
                elif pin is not None and depth == pin_depth and key in ("direction", "function"):
                    cell["pins"][pin][key] = value.strip()
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b([01])\b", lambda m: "MASK" if m.group(1) == "1" else "0", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    code = compile(expression, "<function>", "eval")
    return names, code


# NETLIST
IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|" + IDENTIFIER + r")?\s*\)")
PIN = re.compile(r"(?:^|[\s,(])\.\w+\s*\(")
DECLARATION = re.compile(r"^(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top, library):
        self.library = library
        self.cells = {}
        self.ports = {}
        text = open(path).read()
        start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
        if not start:
            fail(f"module {top} not found in {path}")
        body = text[start.end():text.find("endmodule", start.end())]
        body = re.sub(r"//[^\n]*|/\*.*?\*/", "", body, flags=re.S)
        for statement in body.split(";")[1:]:
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                if kind == "wire":
                    continue
                for name in names.split(","):
                    name = plain(name)
                    bits = [name] if high is None else [f"{name}[{bit}]" for bit in
                                                        range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                    for bit in bits:
                        self.ports[bit] = kind
                continue
            if statement.startswith("assign"):
                fail(f"assign statements are not read: {statement[:80]}")
            match = INSTANCE.match(statement)
            if not match:
                fail(f"unparsed statement in {path}: {statement[:80]}")
            master, name, connections = match.groups()
            if master not in library:
                fail(f"cell {master} of {plain(name)} is in no Liberty file")
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = plain(net)
            if len(PIN.findall(connections)) != len(CONNECTION.findall(connections)):
                fail(f"unparsed connection of {plain(name)}")
            self.cells[plain(name)] = (master, pins)

        self.drivers = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    if net in self.drivers:
                        fail(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)

    def direction(self, master, pin):
        entry = self.library[master]["pins"].get(re.sub(r"\[\d+\]$", "", pin))
        if entry is None:
            fail(f"{master} has no pin {pin}")
        return entry["direction"]

    def is_gate(self, master):
        cell = self.library[master]
        return master.startswith(CELL_PREFIX) and not cell["state"] and any(
            entry["function"] for entry in cell["pins"].values() if entry["direction"] == "output")

    def kind(self, master):
        if not master.startswith(CELL_PREFIX):
            return "macro"
        if self.library[master]["state"]:
            return "gate" if "clkp" in master else "register"
        return "logic"

    # Buffers of the patched synthesis are not copied: the layout buffers the
    # new nets for their own loads.
    def through_buffers(self, net):
        while net in self.drivers:
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            function = self.library[master]["pins"][pin]["function"]
            if function is None or function.strip("() ") != "A" or "A" not in pins:
                break
            net = pins["A"]
        return net

    # A net is either made by a logic gate of the cone or is one of its leaves.
    def leaf(self, net):
        if net in self.drivers:
            name, pin = self.drivers[net]
            master = self.cells[name][0]
            if self.is_gate(master):
                return None
            if self.kind(master) == "logic":
                fail(f"{master} of {name} has no function in Liberty")
            return (self.kind(master), name, pin)
        if self.ports.get(net) == "input":
            return ("port", net)
        fail(f"net {net} has no driver")


# COMPARE
# Every leaf gets the same random word in both netlists, and each compare
# point (the data pins of registers, clock gates and macros, and the outputs)
# is evaluated in both. A point that differs in any bit has a new function.
def evaluate(netlist, net, values, words, functions):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        leaf = netlist.leaf(current)
        if leaf is not None:
            values[current] = words(leaf)
            stack.pop()
            continue
        name, pin = netlist.drivers[current]
        master, pins = netlist.cells[name]
        names, code = functions[(master, pin)]
        missing = [pins[input_pin] for input_pin in names
                   if pins.get(input_pin) is not None and pins[input_pin] not in values]
        if missing:
            stack.extend(missing)
            continue
        scope = {"MASK": MASK}
        for input_pin in names:
            if input_pin not in pins:
                fail(f"{name} leaves input {input_pin} open")
            scope[input_pin] = values[pins[input_pin]]
        values[current] = eval(code, {"__builtins__": {}}, scope) & MASK
        stack.pop()
    return values[net]


def compare_points(netlist):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if netlist.kind(master) == "logic":
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) == "input":
                points[(name, pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            points[("port", port)] = port
    return points


def compare(old, new, seed, rounds=1):
    functions = {}
    for netlist in (old, new):
        for master, _ in netlist.cells.values():
            for pin, entry in netlist.library[master]["pins"].items():
                if entry["function"] and (master, pin) not in functions and entry["direction"] == "output":
                    functions[(master, pin)] = compile_function(entry["function"])
    generator = random.Random(seed)
    table = {}

    def words(leaf):
        if leaf not in table:
            table[leaf] = generator.getrandbits(WIDTH)
        return table[leaf]

    old_points, new_points = compare_points(old), compare_points(new)
    changed, added = set(), set()
    for _ in range(rounds):
        table.clear()
        old_values, new_values = {}, {}
        for point in sorted(new_points):
            net = new_points[point]
            if point not in old_points:
                added.add(point[0])
                continue
            if evaluate(old, old_points[point], old_values, words, functions) != \
                    evaluate(new, net, new_values, words, functions):
                changed.add(point)
    removed = sorted({point[0] for point in old_points if point not in new_points})
    return changed, sorted(added - {"port"}), removed


def register_names(tsv):
    names = {}
    for line in open(tsv):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            names[fields[2]] = fields[0].replace("/", ".")
    return names


# CONES
# The fan-in of each listed register's D pin is written as cells, leaves and
# roots for the layout stage. Names in the layout database escape brackets.
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def eco_name(name, prefix, taken):
    base = prefix + re.sub(r"_+", "_", re.sub(r"[^A-Za-z0-9]", "_", name)).strip("_")
    candidate, count = base, 1
    while candidate in taken:
        count += 1
        candidate = f"{base}_{count}"
    taken.add(candidate)
    return candidate


def write_cones(netlist, registers, tsv, out):
    instances = {source: instance for instance, source in register_names(tsv).items()}
    lines = []
    cone_cells = {}
    leaves = {}
    roots = []
    new_flops = []
    visited = set()
    for source, status in registers:
        instance = instances.get(source)
        if instance is None or instance not in netlist.cells:
            fail(f"register {source} is not in the netlist")
        master, pins = netlist.cells[instance]
        if netlist.kind(master) != "register" or "D" not in pins:
            fail(f"{source} is no flop with a D pin")
        roots.append((instance, netlist.through_buffers(pins["D"])))
        if status == "new":
            reset_pin = next((pin for pin in ("RESET_B", "SET_B") if pin in pins), None)
            siblings = sorted(name for name, (other_master, other_pins) in netlist.cells.items()
                              if name != instance and other_pins.get("CLK") == pins["CLK"]
                              and reset_pin and other_pins.get(reset_pin) == pins[reset_pin]
                              and netlist.kind(other_master) == "register")
            new_flops.append((instance, master, reset_pin or "-", siblings))
        stack = [pins["D"]]
        while stack:
            net = netlist.through_buffers(stack.pop())
            if net in visited:
                continue
            visited.add(net)
            leaf = netlist.leaf(net)
            if leaf is not None:
                leaves[net] = leaf
                continue
            name = netlist.drivers[net][0]
            master, cell_pins = netlist.cells[name]
            cone_cells[name] = (master, cell_pins)
            for pin, input_net in cell_pins.items():
                if netlist.direction(master, pin) == "input":
                    stack.append(input_net)

    names = set()
    net_names = {}
    cone_nets = set(leaves)
    for name, (master, pins) in cone_cells.items():
        cone_cells[name] = (master, {pin: net if netlist.direction(master, pin) == "output"
                                     else netlist.through_buffers(net) for pin, net in pins.items()})
        cone_nets.update(cone_cells[name][1].values())
    for net in sorted(cone_nets):
        net_names[net] = eco_name(net, "eco_net_", names)
    for instance, master, reset_pin, siblings in new_flops:
        lines.append(f"flop {database_name(instance)} {master} {reset_pin} "
                     + " ".join(database_name(name) for name in siblings))
    for net, leaf in sorted(leaves.items()):
        kind, *where = leaf
        where = [database_name(where[0])] + where[1:] if kind != "port" else where
        lines.append(f"leaf {net_names[net]} {kind} {' '.join(where)}")
    cell_names = set()
    for name, (master, pins) in sorted(cone_cells.items()):
        connections = " ".join(f"{pin} {net_names[net]}" for pin, net in sorted(pins.items())
                               if net in cone_nets)
        lines.append(f"cell {eco_name(name, 'eco_', cell_names)} {master} {connections}")
    for instance, net in roots:
        lines.append(f"root {database_name(instance)} D {net_names[net]}")
    with open(out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    counts = {}
    for leaf in leaves.values():
        counts[leaf[0]] = counts.get(leaf[0], 0) + 1
    print(f"eco cones: {len(roots)} registers, {len(new_flops)} new, {len(cone_cells)} cells, "
          f"leaves {', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))}")


def read_registers(path):
    registers = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) > 2 or (len(fields) == 2 and fields[1] != "new"):
            fail(f"unparsed line in {path}: {line}")
        registers.append((fields[0], fields[1] if len(fields) == 2 else "changed"))
    if not registers:
        fail(f"{path} lists no register")
    return registers


def main():
    parser = argparse.ArgumentParser(description="Changed registers between two synthesized netlists, "
                                     "and the fan-in cones of the changed ones for a functional ECO.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--new-registers", required=True, help="register table of that synthesis")
    parser.add_argument("--old", help="synthesized netlist of the released RTL, for the comparison")
    parser.add_argument("--old-registers", help="register table of that synthesis")
    parser.add_argument("--list", help="write the changed registers here")
    parser.add_argument("--registers", help="list of changed registers, for the cones")
    parser.add_argument("--cones", help="write the cones here")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=1, help="sets of random words for the comparison")
    parser.add_argument("--since", default="release 1.0", help="the release of the old netlist, for the list")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    new = Netlist(args.new, args.top, library)

    if args.list:
        if not args.old or not args.old_registers:
            fail("the comparison needs --old and --old-registers")
        old = Netlist(args.old, args.top, library)
        changed, added, removed = compare(old, new, args.seed, args.rounds)
        sources = register_names(args.new_registers)
        sources.update(register_names(args.old_registers))
        for name in removed:
            print(f"eco cones: removed {sources.get(name, name)}")
        def is_register(name):
            return name in new.cells and new.kind(new.cells[name][0]) == "register" and name in sources

        bad = sorted({point for point in changed if point[1] != "D" or not is_register(point[0])})
        bad += sorted((name, "all") for name in added if not is_register(name))
        for name, pin in bad:
            print(f"eco cones: {name}/{pin} differs, which a D-pin cone of a register cannot carry")
        values = f"{WIDTH} random values" if args.rounds == 1 else f"{args.rounds} sets of {WIDTH} random values"
        target = "make eco-registers" if args.since == "release 1.0" else "make metal-registers"
        lines = [f"# Registers whose next state differs from {args.since} ({target}: both synthesized "
                 f"netlists on {values} of every register output, input and macro output)"]
        lines += sorted({sources[name] for name, pin in changed if pin == "D" and is_register(name)})
        lines += sorted(f"{sources[name]} new" for name in added if is_register(name))
        with open(args.list, "w") as channel:
            channel.write("\n".join(lines) + "\n")
        print(f"eco cones: {len(changed)} compare points differ, {len(added)} registers new, "
              f"{len(removed)} removed")
        if bad or removed:
            sys.exit(1)

    if args.cones:
        if not args.registers:
            fail("the cones need --registers")
        write_cones(new, read_registers(args.registers), args.new_registers, args.cones)


if __name__ == "__main__":
    main()
