#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

INPUT_CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
OUTPUT_ARCS = {"rising_edge", "falling_edge"}
DELAY_TABLES = ("cell_rise", "cell_fall")


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def read_liberty(path):
    """Nested groups as (name, arguments, attributes, children)."""
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes, members = {}, []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "}":
                return (name, arguments, attributes, members)
            if tokens[position] == ":":
                end = tokens.index(";", position)
                attributes[token] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
                continue
            if tokens[position] != "(":
                raise ValueError(f"{path}: unexpected {tokens[position]!r} after {token!r}")
            end = tokens.index(")", position)
            values = [value.strip('"') for value in tokens[position + 1:end] if value != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                members.append(group(token, values))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes.setdefault(token, values)
        if name != "file":
            raise ValueError(f"{path}: group {name} is not closed")
        return (name, arguments, attributes, members)

    return group("file", [])


def children(node, name):
    return [child for child in node[3] if child[0] == name]


def table_values(node):
    values = node[2].get("values", [])
    return [float(number) for row in values for number in row.split(",")]


def templates_of(library):
    return {node[1][0]: {key: value for key, value in node[2].items()} for node in children(library, "lu_table_template")}


def model_cell(path, top):
    root = read_liberty(path)
    libraries = children(root, "library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    cells = [cell for cell in children(library, "cell") if cell[1] == [top]]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {top}")
    types = {node[1][0]: node[2] for node in children(library, "type")}
    return library, cells[0], types


def model_pins(cell, types):
    """{bit: pin group} and {bus: (direction, from, to)}."""
    pins, buses = {}, {}
    for pin in children(cell, "pin"):
        pins[pin[1][0]] = pin
    for bus in children(cell, "bus"):
        bus_type = types.get(bus[2].get("bus_type"))
        if bus_type is None:
            raise ValueError(f"bus {bus[1][0]} has no type")
        buses[bus[1][0]] = (bus[2].get("direction"), int(bus_type["bit_from"]), int(bus_type["bit_to"]))
        for pin in children(bus, "pin"):
            pins[pin[1][0]] = pin
            pin[2].setdefault("direction", bus[2].get("direction"))
    return pins, buses


def arcs(pin):
    return [(timing[2].get("related_pin"), timing[2].get("timing_type"), timing) for timing in children(pin, "timing")]


# NETLIST
def read_netlist(path, top):
    """{port: (direction, msb, lsb)} and the names that instances and assignments use."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if start is None:
        raise ValueError(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in match.group(4).split(","):
            msb = int(match.group(2)) if match.group(2) else None
            lsb = int(match.group(3)) if match.group(3) else None
            ports[name.strip()] = (match.group(1), msb, lsb)
    used = set()
    for connection in re.findall(r"\.[\w$\\]+\s*\(([^()]*)\)", body):
        used.update(re.findall(r"[A-Za-z_][\w$]*(?:\[\d+\])?", connection))
    for statement in re.findall(r"^\s*assign\s+([^;]+);", body, re.M):
        used.update(re.findall(r"[A-Za-z_][\w$]*(?:\[\d+\])?", statement))
    return ports, used


def port_bits(ports):
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = (direction, name)
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{bit}]"] = (direction, name)
    return bits


# CONSTRAINTS
IGNORED = {"set_load", "set_driving_cell", "set_timing_derate", "set_max_transition", "set_clock_uncertainty",
           "source", "set_propagated_clock", "set_max_fanout", "set_max_capacitance"}


def read_constraints(path, bits):
    """Clocks, port delays, case analysis and port exceptions of a mode's SDC."""
    found = {"clocks": {}, "input": {}, "output": {}, "case": {}, "max_delay": set(), "no_hold": set(),
             "bounds": {}}
    variables = {}

    def match_ports(patterns):
        matched = set()
        for pattern in patterns:
            escaped = pattern.replace("[", "[[]")
            hits = {bit for bit in bits if fnmatch.fnmatchcase(bit, escaped)
                    or fnmatch.fnmatchcase(bits[bit][1], escaped)}
            if not hits:
                raise ValueError(f"get_ports {pattern} matches no port")
            matched |= hits
        return matched

    def value(word):
        """A bracketed query or a variable, as ('ports', set), ('clocks', list) or ('arrival', clock)."""
        if word.startswith("$"):
            if word[1:] not in variables:
                raise ValueError(f"unknown variable {word}")
            return variables[word[1:]]
        query = re.fullmatch(r"\[(get_ports|get_clocks|at_mean_arrival|get_lib_cells)\s+(.*)\]", word)
        if query is None:
            raise ValueError(f"unread argument {word}")
        names = query.group(2).strip("{} ").split()
        if query.group(1) == "get_ports":
            return ("ports", match_ports(names))
        if query.group(1) == "get_clocks":
            return ("clocks", names)
        if query.group(1) == "at_mean_arrival":
            return ("arrival", names[0])
        return ("cells", names)

    def words_of(line):
        # Brackets and braces are kept whole, so that a query is one word.
        words, depth, current = [], 0, ""
        for char in line:
            if char in "[{":
                depth += 1
            elif char in "]}":
                depth -= 1
            if char.isspace() and depth == 0:
                if current:
                    words.append(current)
                current = ""
            else:
                current += char
        if current:
            words.append(current)
        return words

    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip() if not raw.lstrip().startswith("#") else ""
            if not line:
                continue
            try:
                words = words_of(line)
                command = words[0]
                if command == "set":
                    variables[words[1]] = value(words[2])
                elif command == "create_clock":
                    name = words[words.index("-name") + 1]
                    kind, ports = value(words[-1])
                    found["clocks"][name] = sorted(ports)
                elif command in ("set_input_delay", "set_output_delay"):
                    clock = None
                    for index, word in enumerate(words[1:], 1):
                        if word.startswith("{*}"):
                            clock = value(word[3:])[1]
                        elif word == "-clock":
                            clock = words[index + 1]
                    kind, ports = value(words[-1])
                    if clock is None or kind != "ports":
                        raise ValueError("no clock or ports")
                    direction = "input" if command == "set_input_delay" else "output"
                    for port in ports:
                        found[direction].setdefault(port, set()).add(clock)
                elif command == "set_case_analysis":
                    kind, ports = value(words[-1])
                    for port in ports:
                        found["case"][port] = words[1]
                elif command in ("set_max_delay", "set_false_path"):
                    if "-from" in words:
                        kind, objects = value(words[words.index("-from") + 1])
                        target = value(words[words.index("-to") + 1]) if "-to" in words else None
                        if kind == "clocks" and target and target[0] == "clocks" and command == "set_max_delay":
                            for launch in objects:
                                for capture in target[1]:
                                    found["bounds"][(launch, capture)] = next(
                                        float(word) for word in words[1:] if re.fullmatch(r"\d+(\.\d*)?", word))
                        elif kind == "ports":
                            if command == "set_max_delay":
                                found["max_delay"] |= objects
                            elif "-hold" in words:
                                found["no_hold"] |= objects
                            else:
                                raise ValueError("a false path from ports")
                elif command not in IGNORED:
                    raise ValueError(f"unread command {command}")
            except (ValueError, IndexError) as error:
                raise ValueError(f"{path}:{number}: {error}: {line}")
    return found


# CHECKS
def check_ports(name, cell, types, ports, failures):
    pins, buses = model_pins(cell, types)
    bits = port_bits(ports)
    for port, (direction, msb, lsb) in ports.items():
        if msb is not None:
            bus = buses.get(port)
            if bus is None:
                failures.append(f"{name}: bus {port} missing")
            elif bus != (direction, msb, lsb):
                failures.append(f"{name}: bus {port} is {bus}, netlist {(direction, msb, lsb)}")
    for bit, (direction, _) in bits.items():
        pin = pins.get(bit)
        if pin is None:
            failures.append(f"{name}: pin {bit} missing")
        elif pin[2].get("direction") != direction:
            failures.append(f"{name}: pin {bit} is {pin[2].get('direction')}, netlist {direction}")
    extra = sorted(set(pins) - set(bits)) + sorted(set(buses) - set(ports))
    if extra:
        failures.append(f"{name}: pins not in the netlist {extra[:5]}")
    return pins


def classify(bits, used, constraints):
    """{bit: reason} for the ports that the mode leaves without a clocked check."""
    clock_ports = {port: clock for clock, ports in constraints["clocks"].items() for port in ports}
    unclocked = {}
    for bit, (direction, _) in bits.items():
        if bit in clock_ports:
            continue
        if bit in constraints["case"]:
            unclocked[bit] = f"held at {constraints['case'][bit]} by case analysis"
        elif direction == "input" and bit not in used:
            unclocked[bit] = "no load in the netlist"
        elif direction == "input" and bit not in constraints["input"] and bit in constraints["max_delay"]:
            unclocked[bit] = "asynchronous, bounded by set_max_delay only"
    return clock_ports, unclocked


def check_arcs(name, pins, bits, constraints, clock_ports, unclocked, failures, crossings):
    """Each clocked port needs its checks or clock-to-output arc. An arc of the other
    clock stands in where the constraints bound that crossing."""
    bounds = constraints["bounds"]
    counts = {"setup": 0, "hold": 0, "output": 0}
    for bit, (direction, _) in sorted(bits.items()):
        pin = pins.get(bit)
        if pin is None:
            continue
        is_clock = pin[2].get("clock") == "true"
        if is_clock != (bit in clock_ports):
            failures.append(f"{name}: pin {bit} {'is' if is_clock else 'is not'} marked as a clock")
        if bit in clock_ports or bit in unclocked:
            continue
        found = {}
        for related, kind, _ in arcs(pin):
            if related not in clock_ports:
                failures.append(f"{name}: pin {bit} has an arc to {related}, which is no clock")
                continue
            check = kind.split("_")[0] if kind in INPUT_CHECKS else "output" if kind in OUTPUT_ARCS else None
            if check:
                found.setdefault(check, set()).add(clock_ports[related])
        if direction == "input":
            clocks = constraints["input"].get(bit)
            if not clocks:
                failures.append(f"{name}: input {bit} has no input delay and is not listed as unclocked")
                continue
            for check in ("setup", "hold"):
                seen = found.get(check, set())
                for clock in seen - clocks:
                    launch = [source for source in clocks if (source, clock) in bounds]
                    if not launch:
                        failures.append(f"{name}: input {bit} has a {check} arc to {clock} without a bound")
                    elif check == "setup":
                        crossings.add((bit, launch[0], clock, bounds[(launch[0], clock)]))
                if seen:
                    counts[check] += 1
                elif not (check == "hold" and bit in constraints["no_hold"]):
                    failures.append(f"{name}: input {bit} has no {check} arc")
        else:
            clocks = constraints["output"].get(bit)
            if not clocks:
                failures.append(f"{name}: output {bit} has no output delay and is not listed as unclocked")
                continue
            seen = found.get("output", set())
            for clock in seen - clocks:
                capture = [target for target in clocks if (clock, target) in bounds]
                if capture:
                    crossings.add((bit, clock, capture[0], bounds[(clock, capture[0])]))
                else:
                    failures.append(f"{name}: output {bit} has a clock-to-output arc from {clock} without a bound")
            if seen:
                counts["output"] += 1
            else:
                failures.append(f"{name}: output {bit} has no clock-to-output arc")
    return counts


def clock_to_output(pins):
    """{output: (earliest, latest)} over every clock-to-output table."""
    delays = {}
    for bit, pin in pins.items():
        values = [value for _, kind, timing in arcs(pin) if kind in OUTPUT_ARCS
                  for table in timing[3] if table[0] in DELAY_TABLES for value in table_values(table)]
        if values:
            delays[bit] = (min(values), max(values))
    return delays


def delay_at_load(table, templates, load):
    """Delay of a table at its first clock transition and the given load, by linear interpolation."""
    template = templates.get(table[1][0], {})
    indices = {}
    for axis in ("1", "2"):
        variable = template.get(f"variable_{axis}")
        index = table[2].get(f"index_{axis}") or template.get(f"index_{axis}")
        if variable and index:
            indices[variable] = [float(number) for number in index[0].split(",")]
    loads = indices.get("total_output_net_capacitance")
    values = table_values(table)
    if not loads:
        raise ValueError(f"table {table[1][0]} has no load axis")
    if template.get("variable_1") == "total_output_net_capacitance":
        stride = len(values) // len(loads)
        row = values[::stride]
    else:
        row = values[:len(loads)]
    for index in range(len(loads) - 1):
        if load <= loads[index + 1] or index == len(loads) - 2:
            share = (load - loads[index]) / (loads[index + 1] - loads[index])
            return row[index] + share * (row[index + 1] - row[index])
    return row[0]


def output_figures(pin, templates, load):
    """(earliest, latest) clock-to-output of one output at the given load."""
    values = [delay_at_load(table, templates, load) for _, kind, timing in arcs(pin) if kind in OUTPUT_ARCS
              for table in timing[3] if table[0] in DELAY_TABLES]
    return (min(values), max(values)) if values else None


def corner_conditions(corner):
    match = re.search(r"(n?)(\d+)C_(\d+)v(\d+)", corner)
    if match is None:
        return None
    temperature = -int(match.group(2)) if match.group(1) else int(match.group(2))
    return temperature, float(f"{match.group(3)}.{match.group(4)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIB",
                        help="slowest first")
    parser.add_argument("--ratio", type=float, required=True,
                        help="largest fastest-to-slowest clock-to-output ratio")
    parser.add_argument("--mode", default="func",
                        help="mode of the models; the library of any mode but func carries its name")
    parser.add_argument("--show", default=None, help="output whose clock-to-output is printed")
    parser.add_argument("--load", type=float, default=0.010, help="output load of the printed figures, pF")
    args = parser.parse_args()
    failures = []

    ports, used = read_netlist(args.netlist, args.top)
    bits = port_bits(ports)
    constraints = read_constraints(args.sdc, bits)
    clock_ports, unclocked = classify(bits, used, constraints)
    print(f"netlist: {len(ports)} ports, {len(bits)} bits; clocks {sorted(clock_ports)}")

    # PINS AND ARCS
    delays = {}
    crossings = set()
    first_pins = None
    templates = {}
    for entry in args.corner:
        corner, _, path = entry.partition("=")
        try:
            library, cell, types = model_cell(path, args.top)
        except (OSError, ValueError) as error:
            failures.append(f"{corner}: {error}")
            continue
        before = len(failures)

        # A chip that times both modes loads both models of a corner, which must differ in name.
        name = f"{args.top}_{corner}" + ("" if args.mode == "func" else f"_{args.mode}")
        if library[1] != [name]:
            failures.append(f"{corner}: library {' '.join(library[1])}, expected {name}")
        expected = corner_conditions(corner)
        seen = (float(library[2].get("nom_temperature", "nan")), float(library[2].get("nom_voltage", "nan")))
        if expected is None or abs(seen[0] - expected[0]) > 0.01 or abs(seen[1] - expected[1]) > 0.001:
            failures.append(f"{corner}: model made at {seen[0]:g} C and {seen[1]:g} V")
        pins = check_ports(corner, cell, types, ports, failures)
        counts = check_arcs(corner, pins, bits, constraints, clock_ports, unclocked, failures, crossings)
        first_pins = first_pins or pins
        delays[corner] = clock_to_output(pins)
        templates[corner] = (templates_of(library), pins)
        state = "PASS" if len(failures) == before else "FAIL"
        print(f"{corner} {args.mode}: {len(pins)} pins, {counts['setup']} setup, {counts['hold']} hold and "
              f"{counts['output']} clock-to-output arcs, {state}")

    # UNCLOCKED PORTS AND CROSSINGS
    reasons = {}
    for bit, reason in unclocked.items():
        reasons.setdefault((reason, re.sub(r"\[\d+\]$", "", bit)), []).append(bit)
    for (reason, base), members in sorted(reasons.items()):
        label = base if members == [base] else f"{base} ({len(members)} bits)"
        kept = sorted({f"{kind} to {related}" for bit in members for related, kind, _ in arcs(first_pins[bit])}
                      if first_pins else [])
        print(f"unclocked: {label}: {reason}; model arcs: {', '.join(kept) or 'none'}")
    for bit, launch, capture, bound in sorted(crossings):
        print(f"crossing: {bit}: {launch} to {capture}, under the {bound:g} ns bound")

    # CORNER ORDER
    # Each corner's clock-to-output must fall below the one before it, and the
    # fastest must stay under the ratio of the slowest.
    corners = [entry.partition("=")[0] for entry in args.corner]
    if len(delays) == len(corners) and len(corners) > 1:
        slowest, fastest = delays[corners[0]], delays[corners[-1]]
        worst = None
        for slow, fast in zip(corners, corners[1:]):
            behind = [bit for bit in sorted(delays[slow]) if bit not in delays[fast]
                      or delays[fast][bit][0] >= delays[slow][bit][0] or delays[fast][bit][1] >= delays[slow][bit][1]]
            if behind:
                failures.append(f"corners: {len(behind)} outputs, such as {behind[0]}, no faster at {fast} "
                                f"than at {slow}")
        for bit in sorted(slowest):
            if bit in fastest:
                ratio = max(fastest[bit][index] / slowest[bit][index] for index in (0, 1))
                if worst is None or ratio > worst[0]:
                    worst = (ratio, bit)
        if worst is None:
            failures.append("corners: no clock-to-output arc to compare")
        else:
            if worst[0] > args.ratio:
                failures.append(f"corners: {worst[1]} at {corners[-1]} is {worst[0]:.2f} of {corners[0]}, "
                                f"above {args.ratio}")
            for bit in [worst[1]] + ([args.show] if args.show and args.show != worst[1] else []):
                figures = []
                for corner in corners:
                    library_templates, pins = templates[corner]
                    early_late = output_figures(pins[bit], library_templates, args.load) if bit in pins else None
                    if early_late:
                        figures.append(f"{corner} {early_late[0]:.3f} to {early_late[1]:.3f}")
                print(f"clock-to-output {bit} at {args.load:g} pF, early to late (ns): {', '.join(figures)}")
            print(f"corners: largest {corners[-1]} to {corners[0]} ratio {worst[0]:.2f} ({worst[1]}), "
                  f"limit {args.ratio}")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures:
        sys.exit(1)
    print("models: PASS")


if __name__ == "__main__":
    main()
