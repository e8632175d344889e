#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from pathlib import Path

from eco_cones import compile_function, read_liberty
from layout_nets import read_connections, unescape
from liberty_slew import output_slew, read_slews

MAX_LEAVES = 16  # exact truth tables up to 2^16 bits
INVERTER = "sky130_fd_sc_hd__inv_1"
PREFIX = "metal_"  # release 1.1 named its own cells and nets eco_
TAP_LOAD = 0.0045  # pF, the largest input of a spare gate
TAP_WIRE = 50.0  # um, from the net to a spare nearby
WIRE_CAP = 0.0002  # pF per um
INPUT_SLEW = 0.3  # ns


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class ChangeError(Exception):
    pass


def fail(message):
    raise ChangeError(message)


# CONES
def read_cones(path):
    flops, leaves, cells, roots = [], {}, [], []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "flop":
            flops.append(line.rstrip("\n"))
        elif fields[0] == "leaf" and len(fields) in (4, 5):
            leaves[fields[1]] = fields[2:]
        elif fields[0] == "cell" and len(fields) >= 5 and len(fields) % 2 == 1:
            cells.append((fields[1], fields[2], dict(zip(fields[3::2], fields[4::2]))))
        elif fields[0] == "root" and len(fields) == 4:
            roots.append(tuple(fields[1:]))
        else:
            fail(f"unparsed line {number} of {path}: {line.strip()[:80]}")
    if not roots:
        fail(f"{path} has no root")
    return flops, leaves, cells, roots


def output_pins(library, master):
    entry = library.get(master)
    if entry is None:
        fail(f"{master} is in no Liberty file")
    return {pin: data["function"] for pin, data in entry["pins"].items() if data["direction"] == "output"}


def evaluate(library, master, pins, tables, mask):
    results = {}
    for pin, function in output_pins(library, master).items():
        if function is None:
            return None
        names, code = compile_function(function)
        scope = {"MASK": mask}
        for name in names:
            if pins.get(name) not in tables:
                return None
            scope[name] = tables[pins[name]]
        results[pin] = eval(code, {"__builtins__": {}}, scope) & mask
    return results


# TRUTH TABLES
# Every net of the cone and every net of the layout that depends on the
# cone's leaves alone gets its exact table over those leaves.
def cone_tables(library, leaves, cells, mask, columns):
    tables = {net: columns[net] for net in leaves}
    drivers = {}
    remaining = list(cells)
    while remaining:
        progress = []
        for name, master, pins in remaining:
            results = evaluate(library, master, pins, tables, mask)
            if results is None:
                continue
            for pin, table in results.items():
                if pin in pins:
                    tables[pins[pin]] = table
                    drivers[pins[pin]] = name
            progress.append(name)
        if not progress:
            fail("the cone has a loop or a net driven by nothing")
        remaining = [cell for cell in remaining if cell[0] not in progress]
    return tables, drivers


def layout_tables(library, masters, nets, seeds, mask):
    pin_nets = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_nets.setdefault(instance, {})[pin] = net
    tables = dict(seeds)
    drivers = {}
    for instance, master in masters.items():
        if master.endswith("__conb_1"):
            for pin, table in (("HI", mask), ("LO", 0)):
                if pin in pin_nets.get(instance, {}):
                    tables[pin_nets[instance][pin]] = table
    queue = list(tables)
    done = set()
    while queue:
        net = queue.pop()
        for instance, pin in nets.get(net, []):
            if instance == "PIN" or instance in done:
                continue
            master = masters.get(instance)
            if master is None or master not in library or library[master]["state"]:
                continue
            pins = pin_nets[instance]
            results = evaluate(library, master, pins, tables, mask)
            if results is None:
                continue
            done.add(instance)
            for output, table in results.items():
                if output in pins and pins[output] not in tables:
                    tables[pins[output]] = table
                    drivers[pins[output]] = instance
                    queue.append(pins[output])
    return tables, drivers, pin_nets


# LEAVES IN THE LAYOUT
def layout_leaf(leaf, masters, nets, pin_nets):
    kind, *where = leaf
    if kind == "port":
        port = where[0]
        for net, pins in nets.items():
            if ("PIN", port) in pins:
                return net
        fail(f"port {port} has no net in the layout")
    if kind == "register":
        name, pin = unescape(where[0]), where[1]
        if name not in masters:
            return None
        net = pin_nets.get(name, {}).get(pin)
        if net is None:
            fail(f"register {name} has no net on {pin} in the layout")
        return net
    fail(f"leaf kind {kind} is not read here")


def own_leaf(leaves, net):
    kind, *where = leaves[net]
    return unescape(where[0]) if kind == "register" else " ".join(where)


def main():
    parser = argparse.ArgumentParser(description="Gate-level change of a metal-only fix: the cone of the "
                                     "patched synthesis, cut where the layout already has the same function.")
    parser.add_argument("--cones", required=True, help="cones of the changed registers in the patched synthesis")
    parser.add_argument("--def", dest="def_file", required=True, help="the released layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True, help="the cut cones, for the spare mapper")
    parser.add_argument("--report", required=True)
    parser.add_argument("--slews", required=True, help="Liberty file for the slew of a tapped net")
    parser.add_argument("--max-slew", type=float, default=0.8, help="ns, the slew limit less the margin")
    args = parser.parse_args()

    lines = [f"Change list of {args.cones} against {args.def_file}", ""]
    Path(args.out).unlink(missing_ok=True)
    try:
        result = run(args, lines)
    except (ChangeError, OSError, ValueError, KeyError) as error:
        result = f"FAIL change list: {error}"
    lines.append(result)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not result.startswith("PASS "):
        Path(args.out).unlink(missing_ok=True)
        sys.exit(1)


def run(args, lines):
    library = read_liberty(args.lib)
    flops, leaves, cells, roots = read_cones(args.cones)
    places = {}
    masters, nets = read_connections(args.def_file, places)
    pin_nets = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_nets.setdefault(instance, {})[pin] = net

    # LEAVES
    names = sorted(leaves)
    if len(names) > MAX_LEAVES:
        fail(f"{len(names)} leaves, more than the {MAX_LEAVES} that exact tables allow")
    size = 1 << len(names)
    mask = (1 << size) - 1
    columns = {net: sum(1 << minterm for minterm in range(size) if minterm >> index & 1)
               for index, net in enumerate(names)}
    seeds = {}
    new_leaves = []
    for net in names:
        place = layout_leaf(leaves[net], masters, nets, pin_nets)
        if place is None:
            new_leaves.append(net)
        else:
            seeds[place] = columns[net]
    new_flops = {unescape(line.split()[1]) for line in flops}
    for net in new_leaves:
        if unescape(leaves[net][1]) not in new_flops:
            fail(f"leaf {' '.join(leaves[net])} is neither in the layout nor a new flop")

    # TABLES
    tables, drivers = cone_tables(library, leaves, cells, mask, columns)
    known, layout_drivers, _ = layout_tables(library, masters, nets, seeds, mask)
    by_table = {}
    for net in sorted(known):
        by_table.setdefault(known[net], []).append(net)

    # NEAREST COPY
    # Of the layout nets with the wanted function, a leaf or a cut takes the
    # one that comes nearest to the register it feeds, since the repair
    # buffers of release 1.0 give a far signal a copy near its loads.
    def reach(net, point):
        return min((abs(places[instance][0] - point[0]) + abs(places[instance][1] - point[1])
                    for instance, _ in nets[net] if instance in places), default=float("inf"))

    # A tap must leave its net within the slew bound with one more load, a
    # spare's input (TAP_LOAD) at the end of TAP_WIRE more wire.
    slews = read_slews(args.slews, {master for master in masters.values() if master.startswith("sky130_fd_sc_hd__")
                                    and master in library})

    def spanning(points):
        inside, rest, total = points[:1], points[1:], 0.0
        while rest:
            distance, index = min((abs(p[0] - q[0]) + abs(p[1] - q[1]), position)
                                  for position, p in enumerate(rest) for q in inside)
            total += distance
            inside.append(rest.pop(index))
        return total

    def can_tap(net):
        load, driver, points = TAP_LOAD, None, []
        for instance, pin in nets[net]:
            if instance not in places:
                continue
            master = masters[instance]
            points.append(places[instance])
            direction = library.get(master, {}).get("pins", {}).get(pin, {}).get("direction")
            if direction == "output":
                driver = (master, pin)
            elif direction == "input":
                load += slews.get(master, {}).get("caps", {}).get(pin, 0.0)
        if driver is None or driver[0] not in slews:
            return False
        wire = WIRE_CAP * (spanning(points) + TAP_WIRE)
        return output_slew(slews[driver[0]], driver[1], INPUT_SLEW, load + wire) <= args.max_slew

    def nearest(candidates, point):
        usable = [net for net in candidates if can_tap(net)]
        refused.update(net for net in candidates if net not in usable)
        return min(usable, key=lambda net: (reach(net, point), net)) if usable else None

    # CHANGED REGISTERS
    # A changed register's present D net must differ from the new function,
    # and a new register must be absent from the layout.
    lines.append("Registers")
    for root, pin, net in roots:
        name = unescape(root)
        if name in new_flops:
            if name in masters:
                fail(f"new register {name} is already in the layout")
            lines.append(f"  {name:40} new")
            continue
        present = pin_nets.get(name, {}).get(pin)
        if present is None:
            fail(f"changed register {name} has no {pin} net in the layout")
        if known.get(present) == tables[net]:
            fail(f"register {name} keeps its next state, so it is no change")
        state = "differs" if present in known else "differs (old D depends on other signals)"
        lines.append(f"  {name:40} next state {state}")
    lines.append("")

    # RECTIFICATION POINT
    # A changed register is best fixed at one net of its present cone: the
    # loads of that net move to a new function of the net and a few leaves,
    # and every gate after it stays in use. A net qualifies when, with it
    # forced to the right value in each state, every changed register gets
    # its new next state and every other load of the net keeps its own.
    layout_driver = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and library.get(masters.get(instance), {}).get("pins", {}).get(pin, {}) \
                    .get("direction") == "output":
                layout_driver[net] = (instance, pin)

    def fan_in(net):
        order, seen_nets = [], set()

        def visit(current):
            if current in seen_nets or current in seeds or current not in known:
                return
            seen_nets.add(current)
            instance, _ = layout_driver[current]
            for pin, input_net in pin_nets[instance].items():
                if library[masters[instance]]["pins"].get(pin, {}).get("direction") == "input":
                    visit(input_net)
            order.append(current)
        visit(net)
        return order

    def forced(order, target, point, value):
        values = dict(known)
        values[point] = value
        for net in order:
            if net == point:
                continue
            instance, pin = layout_driver[net]
            result = evaluate(library, masters[instance], pin_nets[instance], values, mask)
            values[net] = result[pin]
        return values[target]

    def consistent(required, care, inputs):
        seen_rows = {}
        for minterm in range(size):
            if not care >> minterm & 1:
                continue
            key = tuple(table >> minterm & 1 for table in inputs)
            bit = required >> minterm & 1
            if seen_rows.setdefault(key, bit) != bit:
                return False
        return True

    changed = [(unescape(root), pin, net) for root, pin, net in roots if unescape(root) not in new_flops]
    rectified = None
    if changed and all(pin_nets[name][pin] in known for name, pin, _ in changed):
        old_d = {name: pin_nets[name][pin] for name, pin, _ in changed}
        cones_old = {name: fan_in(old_d[name]) for name in old_d}
        candidates = sorted(set.intersection(*(set(order) for order in cones_old.values())))
        leaf_columns = [(net, columns[net]) for net in names]
        options = []
        for point in candidates:
            if point in seeds:
                continue
            required, care, valid = 0, 0, True
            for name, pin, net in changed:
                low = forced(cones_old[name], old_d[name], point, 0)
                high = forced(cones_old[name], old_d[name], point, mask)
                want = tables[net]
                ok_low, ok_high = ~(low ^ want) & mask, ~(high ^ want) & mask
                if (ok_low | ok_high) != mask:
                    valid = False
                    break
                only_high = ok_high & ~ok_low & mask
                only_low = ok_low & ~ok_high & mask
                if (required & care & only_low) or (~required & care & only_high & mask):
                    valid = False
                    break
                required |= only_high
                care |= only_high | only_low
            # every other load of the point must keep its value
            others = [(instance, load) for instance, load in nets[point] if instance != "PIN"
                      and (instance, load) != layout_driver[point]
                      and not any(pin_nets[instance].get(out) in order for order in cones_old.values()
                                  for out in output_pins(library, masters[instance]) if instance in masters
                                  and masters[instance] in library)]
            if not valid or others:
                continue
            # the fewest leaves that, with the point itself, decide the new value
            best = None
            for count in range(0, 4):
                for chosen in itertools.combinations(leaf_columns, count):
                    inputs = [known[point]] + [table for _, table in chosen]
                    if consistent(required, care, inputs):
                        best = [net for net, _ in chosen]
                        break
                if best is not None:
                    break
            if best is None:
                continue
            length = spanning([places[instance] for instance, _ in nets[point] if instance in places])
            options.append((len(best), length, point, best, required, care))
        if options:
            options.sort(key=lambda option: (option[0], option[1], option[2]))
            rectified = options[0]

    logic_lines = []
    if rectified is not None:
        _, length, point, chosen, required, care = rectified
        inputs = [known[point]] + [columns[net] for net in chosen]
        width = len(inputs)
        table = 0
        for minterm in range(size):
            key = sum((inp >> minterm & 1) << index for index, inp in enumerate(inputs))
            if care >> minterm & 1:
                table |= (required >> minterm & 1) << key
        free_keys = 0
        for key in range(1 << width):
            if not any(care >> minterm & 1 and sum((inp >> minterm & 1) << index for index, inp in
                                                   enumerate(inputs)) == key for minterm in range(size)):
                free_keys |= 1 << key
        output = f"{PREFIX}fix_{re.sub(r'[^A-Za-z0-9]+', '_', point).strip('_')}"
        moved_loads = [(instance, load) for instance, load in nets[point] if instance != "PIN"
                       and (instance, load) != layout_driver[point]]
        lines.append(f"Rectification point: {point}, driven by {layout_driver[point][0]} "
                     f"({masters[layout_driver[point][0]]}), {len(moved_loads)} loads")
        lines.append(f"  new function of {point} and {', '.join(own_leaf(leaves, net) for net in chosen) or 'nothing'}:"
                     f" table {table:#x} over {width} inputs, don't-care rows {free_keys:#x}")
        for instance, load in moved_loads:
            lines.append(f"  {instance}/{load} moves to {output}")
        lines.append("")
        logic_lines.append(("logic", output, table, free_keys, point, chosen, moved_loads))
        roots = [root for root in roots if unescape(root[0]) in new_flops]
    elif changed:
        lines.append("No single net of the present cones can take the change, so the cones are rebuilt.")
        lines.append("")

    # CUT
    # From each root down, a cone net whose table some layout net already
    # has is taken from that net, and the gates behind it are not built.
    cell_by_name = {cell[0]: cell for cell in cells}
    used_cells, taps, used_leaves, inverters, refused = [], {}, set(), [], set()
    # A new register has no place yet, so its cone is judged from the
    # median place of the registers that the cone reads.
    placed_leaves = [places[unescape(leaves[net][1])] for net in names
                     if leaves[net][0] == "register" and unescape(leaves[net][1]) in places]
    if not placed_leaves:
        fail("no register that the cones read is placed")
    middle = (sorted(point[0] for point in placed_leaves)[len(placed_leaves) // 2],
              sorted(point[1] for point in placed_leaves)[len(placed_leaves) // 2])
    points = {}
    for root, pin, net in roots:
        points[net] = places.get(unescape(root), middle)
    stack = [net for _, _, net in roots]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        point = points[net]
        matches = by_table.get(tables[net], [])
        if net in leaves:
            copy = nearest(matches, point) if net not in new_leaves else None
            if copy is None or copy == layout_leaf(leaves[net], masters, nets, pin_nets):
                used_leaves.add(net)
            else:
                taps[net] = copy
            continue
        copy = nearest(matches, point)
        if copy is not None:
            taps[net] = copy
            continue
        copy = nearest(by_table.get(tables[net] ^ mask, []), point)
        if copy is not None:
            source = f"{net}_inverse"
            taps[source] = copy
            inverters.append((f"{drivers[net]}_inverter", INVERTER, {"A": source, "Y": net}))
            continue
        name, master, pins = cell_by_name[drivers[net]]
        used_cells.append(cell_by_name[drivers[net]])
        for pin_name, pin_net in pins.items():
            if library[master]["pins"][pin_name]["direction"] == "input":
                points.setdefault(pin_net, point)
                stack.append(pin_net)

    # REPLACED LOGIC
    # Cells whose outputs reach only the D pins that move are left with open
    # outputs. Their inputs stay on their driven nets.
    moved = {(unescape(root), pin) for root, pin, _ in roots if unescape(root) not in new_flops}
    tapped = set(taps.values())
    freed = []
    for name, pin in sorted(moved):
        net = pin_nets[name][pin]
        loads = [(instance, load) for instance, load in nets[net] if (instance, load) != (name, pin)
                 and instance != "PIN" and library.get(masters.get(instance), {}).get("pins", {}).get(load, {})
                 .get("direction") == "input"]
        driver = next(((instance, out) for instance, out in nets[net] if instance != "PIN"
                       and library.get(masters.get(instance), {}).get("pins", {}).get(out, {})
                       .get("direction") == "output"), None)
        if driver is None:
            fail(f"D net {net} of {name} has no driver")
        others = [load for load in loads if load not in moved]
        if not others and net not in tapped:
            freed.append((driver[0], masters[driver[0]], driver[1], net))

    # REPORT
    # The cone's cells and nets take names that the layout does not use.
    def own(name):
        return PREFIX + re.sub(r"^eco_", "", name)

    order = {cell[0]: index for index, cell in enumerate(cells)}
    used_cells.sort(key=lambda cell: order[cell[0]])
    used_cells += inverters
    lines.append(f"Cells to add ({len(used_cells) + len(logic_lines)} gates, {len(flops)} flops)")
    for _, output, table, free_keys, point, chosen, _ in logic_lines:
        lines.append(f"  gate {output:36} {'by truth table':28} of {point} and "
                     + ", ".join(own_leaf(leaves, net) for net in chosen))
    for line in flops:
        fields = line.split()
        lines.append(f"  flop {unescape(fields[1]):36} {fields[2]:28} reset {fields[3]}")
    for name, master, pins in used_cells:
        function = ", ".join(f"{pin} = {text}" for pin, text in output_pins(library, master).items())
        lines.append(f"  gate {own(name):36} {master:28} {function}")
    lines.append("")
    lines.append(f"Layout nets tapped ({len(taps)}), each with the cone net it stands for")
    for net, place in sorted(taps.items()):
        driver = layout_drivers.get(place, "?")
        lines.append(f"  {place:40} driven by {driver} ({masters.get(driver, '?')}), for {own(net)}")
    lines.append("")
    if refused:
        lines.append(f"Layout nets with the function but refused, as one more load would break the slew bound "
                     f"({len(refused)})")
        for net in sorted(refused):
            lines.append(f"  {net}")
        lines.append("")
    lines.append(f"Leaves ({len(used_leaves)})")
    for net in sorted(used_leaves):
        lines.append(f"  {own(net):40} {' '.join(leaves[net])}")
    lines.append("")
    lines.append("Connections")
    for root, pin, net in roots:
        source = taps.get(net, net)
        lines.append(f"  {unescape(root)}/{pin} to {source if net in taps else own(net)}")
    lines.append("")
    lines.append(f"Replaced cells ({len(freed)}): output left open, inputs kept on their driven nets")
    for name, master, pin, net in freed:
        lines.append(f"  {name:40} {master:28} {pin} off {net}")
    lines.append("")

    # CUT CONES
    for name in [cell[0] for cell in used_cells] + list(used_leaves) + list(taps):
        if own(name) in masters or own(name) in nets:
            fail(f"{own(name)} is already a name in the layout")
    out = list(flops)
    for net in sorted(used_leaves):
        out.append(f"leaf {own(net)} {' '.join(leaves[net])}")
    for net, place in sorted(taps.items()):
        out.append(f"leaf {own(net)} net {database_name(place)} {database_name(layout_drivers[place])}")
    for name, master, pins in used_cells:
        out.append(f"cell {own(name)} {master} " + " ".join(f"{pin} {own(net)}" for pin, net in sorted(pins.items())))
    for root, pin, net in roots:
        out.append(f"root {root} {pin} {own(net)}")
    for _, output, table, free_keys, point, chosen, moved_loads in logic_lines:
        source = f"{PREFIX}net_{re.sub(r'[^A-Za-z0-9]+', '_', point).strip('_')}"
        out.append(f"leaf {source} net {database_name(point)} {database_name(layout_driver[point][0])}")
        for net in chosen:
            if net not in used_leaves:
                out.append(f"leaf {own(net)} {' '.join(leaves[net])}")
        out.append(f"logic {output} {output} {table:#x} {free_keys:#x} {source} "
                   + " ".join(own(net) for net in chosen))
        for instance, load in moved_loads:
            out.append(f"root {database_name(instance)} {load} {output}")
    for name, master, pin, net in freed:
        out.append(f"# replaced {name} {master} {pin} {net}")
    Path(args.out).write_text("\n".join(out) + "\n")
    rectifications = f", {len(logic_lines)} net rectified" if logic_lines else ""
    return (f"PASS change list: {len(used_cells) + len(logic_lines)} gates and {len(flops)} flops to add, "
            f"{len(taps)} layout nets tapped{rectifications}, {len(freed)} cells replaced")


if __name__ == "__main__":
    main()
