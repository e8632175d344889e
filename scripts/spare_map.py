#!/usr/bin/env python3
import argparse
import itertools
import re
import statistics
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from eco_cones import compile_function, read_liberty
from layout_cells import read_def, read_lef
from layout_nets import read_connections
from liberty_slew import output_slew, read_slews

SPARE = re.compile(r"^spare_c(\d{3})_([a-z0-9]+)_(\d+)$")
SEARCH_INPUTS = 4  # exact search up to this many inputs
SEARCH_CELLS = 3  # and this many spares in a tree
MATCHES = 40  # hits kept per kind and input pattern
ALTERNATIVES = 12
FLOP_PINS = {"CLK", "D", "RESET_B", "SCD", "SCE", "Q"}
LO, HI = ("tie", "LO"), ("tie", "HI")


class MapError(Exception):
    pass


def fail(message):
    raise MapError(message)


def unescape(name):
    return name.replace("\\", "")


def plain_name(name):
    return re.sub(r"_+", "_", re.sub(r"[^A-Za-z0-9]", "_", unescape(name))).strip("_")


# TRUTH TABLES
# Bit m of a table is the value for minterm m, in which input i is bit i of m.
def column(index, inputs):
    return sum(1 << minterm for minterm in range(1 << inputs) if minterm >> index & 1)


def full_mask(inputs):
    return (1 << (1 << inputs)) - 1


def tabulate(inputs, function):
    return sum(int(function(minterm)) << minterm for minterm in range(1 << inputs))


def apply(code, scope, mask):
    return eval(code, {"__builtins__": {}}, dict(scope, MASK=mask)) & mask


def project(table, inputs, keep):
    def value(minterm):
        old = sum(1 << index for position, index in enumerate(keep) if minterm >> position & 1)
        return table >> old & 1
    return tabulate(len(keep), value)


def support(table, inputs):
    return [index for index in range(inputs)
            if any((table >> minterm & 1) != (table >> (minterm | 1 << index) & 1)
                   for minterm in range(1 << inputs) if not minterm >> index & 1)]


# LIBRARY
@dataclass
class Kind:
    name: str
    master: str
    count: int
    inputs: list
    output: str = None
    code: object = None
    state: bool = False

    def evaluate(self, scope, mask):
        return apply(self.code, scope, mask)


# Tristate outputs carry a function without their enable, so such cells are
# refused rather than mapped onto gates that always drive.
def tristate_cells(paths):
    cells, cell = set(), None
    for path in paths:
        for line in open(path):
            group = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)", line)
            if group:
                cell = group.group(1)
            elif cell and re.match(r"\s*three_state\s*:", line):
                cells.add(cell)
    return cells


def library_cell(library, master):
    cell = library.get(master)
    if cell is None:
        fail(f"{master} is in no Liberty file")
    inputs = sorted(pin for pin, entry in cell["pins"].items() if entry["direction"] == "input")
    outputs = {pin: entry["function"] for pin, entry in cell["pins"].items() if entry["direction"] == "output"}
    return cell, inputs, outputs


def read_kinds(path, library):
    kinds = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[2].isdigit():
            fail(f"unparsed line in {path}: {line}")
        name, master, count = fields
        cell, inputs, outputs = library_cell(library, master)
        kind = Kind(name, master, int(count), inputs, state=cell["state"])
        if not cell["state"]:
            if len(outputs) != 1 or None in outputs.values():
                fail(f"spare kind {name} ({master}) has no single output with a function")
            kind.output, function = next(iter(outputs.items()))
            names, kind.code = compile_function(function)
            if set(names) - set(inputs):
                fail(f"function of {master} names pins that are no inputs")
        kinds.append(kind)
    if not kinds:
        fail(f"{path} lists no spare kind")
    return kinds


# EXACT SEARCH
# Every function of up to SEARCH_CELLS spares in a tree whose leaves are the
# inputs and the two tie levels. Level k holds the functions first reached
# with k cells, with one recipe each; the last level is matched per target.
class Search:
    def __init__(self, kinds, inputs):
        self.kinds = kinds
        self.mask = full_mask(inputs)
        sources = [column(index, inputs) for index in range(inputs)] + [0, self.mask]
        self.levels = [np.array(sources, dtype=np.int64)]
        self.origins = [None]
        for _ in range(SEARCH_CELLS - 1):
            self.extend()

    def evaluate(self, kind, levels):
        operands = [self.levels[level] for level in levels]
        shape = [len(operand) for operand in operands]
        scope = {}
        for axis, (pin, operand) in enumerate(zip(kind.inputs, operands)):
            view = [1] * len(operands)
            view[axis] = -1
            scope[pin] = operand.reshape(view)
        values = kind.evaluate(scope, np.int64(self.mask))
        return np.broadcast_to(values, shape).ravel()

    def patterns(self, cost):
        for kind in self.kinds:
            for levels in itertools.product(range(len(self.levels)), repeat=len(kind.inputs)):
                if sum(levels) == cost - 1:
                    yield kind, levels

    def extend(self):
        blocks, origins = [], []
        for kind, levels in self.patterns(len(self.levels)):
            blocks.append(self.evaluate(kind, levels))
            origins.append((kind, levels))
        values = np.concatenate(blocks)
        unique, first = np.unique(values, return_index=True)
        new = ~np.isin(unique, np.concatenate(self.levels))
        starts = np.cumsum([0] + [len(block) for block in blocks])
        level_origins = []
        for index in first[new]:
            block = int(np.searchsorted(starts, index, side="right")) - 1
            level_origins.append(origins[block] + (int(index - starts[block]),))
        self.levels.append(unique[new])
        self.origins.append(level_origins)

    def recipe(self, kind, levels, flat):
        shape = [len(self.levels[level]) for level in levels]
        indices = np.unravel_index(flat, shape)
        return ("cell", kind, tuple(self.origin(level, int(index)) for level, index in zip(levels, indices)))

    def origin(self, level, index):
        if level == 0:
            return ("source", index)
        return self.recipe(*self.origins[level][index])

    def match(self, table, least):
        found = []
        if least == 0:
            found += [("source", int(index)) for index in np.flatnonzero(self.levels[0] == table)]
        for cost in range(max(least, 1), SEARCH_CELLS + 1):
            if found and cost > recipe_cost(found[0]) + 1:
                break
            for kind, levels in self.patterns(cost):
                hits = np.flatnonzero(self.evaluate(kind, levels) == table)[:MATCHES]
                found += [self.recipe(kind, levels, int(hit)) for hit in hits]
        return found


def recipe_cells(recipe):
    if recipe[0] == "source":
        return []
    return [recipe[1]] + [kind for child in recipe[2] for kind in recipe_cells(child)]


def recipe_cost(recipe):
    return len(recipe_cells(recipe))


def recipe_tier(recipe, inputs):
    if recipe_cost(recipe) != 1:
        return 3
    indices = [child[1] for child in recipe[2]]
    return 1 if sorted(indices) == list(range(inputs)) and len(indices) == inputs else 2


# MAPPING
@dataclass
class Use:
    kind: Kind
    pins: dict
    spare: object = None


@dataclass
class Item:
    name: str
    master: str
    alternatives: list  # each (method, uses)
    choice: int = 0
    extra: dict = field(default_factory=dict)

    @property
    def uses(self):
        return self.alternatives[self.choice][1]

    @property
    def method(self):
        return self.alternatives[self.choice][0]


class Mapper:
    def __init__(self, kinds):
        self.kinds = sorted((kind for kind in kinds if not kind.state and kind.inputs),
                            key=lambda kind: -kind.count)
        self.searches = {}
        self.internal = itertools.count()

    def search(self, inputs):
        if inputs not in self.searches:
            self.searches[inputs] = Search(self.kinds, inputs)
        return self.searches[inputs]

    def score(self, recipe):
        return sum(1 / kind.count for kind in recipe_cells(recipe))

    def instantiate(self, recipe, sources, output, uses):
        if recipe[0] == "source":
            return sources[recipe[1]]
        _, kind, children = recipe
        pins = {pin: self.instantiate(child, sources, None, uses) for pin, child in zip(kind.inputs, children)}
        pins[kind.output] = output if output is not None else ("new", next(self.internal))
        uses.append(Use(kind, pins))
        return pins[kind.output]

    # Each alternative is (method, uses, output connection). Exact search
    # first, then a disjoint split of two or three inputs, then a split on one
    # input into a two-way select.
    def implement(self, table, sources, output=None, least=1):
        inputs = len(sources)
        kept = support(table, inputs)
        if len(kept) < inputs:
            table = project(table, inputs, kept)
            sources = [sources[index] for index in kept]
            inputs = len(kept)
        if inputs <= SEARCH_INPUTS:
            recipes = self.search(inputs).match(table, least)
            ranked, seen = [], set()
            for recipe in sorted(recipes, key=lambda recipe: (recipe_cost(recipe), recipe_tier(recipe, inputs),
                                                                self.score(recipe))):
                signature = (recipe_tier(recipe, inputs), tuple(sorted(kind.name for kind in recipe_cells(recipe))))
                if signature in seen:
                    continue
                seen.add(signature)
                uses = []
                net = self.instantiate(recipe, sources + [LO, HI], output, uses)
                method = {1: "same function", 2: "tied inputs", 3: "decomposed"}[recipe_tier(recipe, inputs)]
                ranked.append((method, uses, net))
            if ranked:
                return ranked[:ALTERNATIVES]
        for size in (2, 3):
            for bound in itertools.combinations(range(inputs), size):
                if size < inputs:
                    split = bound_split(table, inputs, bound)
                    if split:
                        inner, outer, free = split
                        _, inner_uses, inner_net = self.implement(inner, [sources[i] for i in bound], None, 0)[0]
                        _, outer_uses, net = self.implement(outer, [sources[i] for i in free] + [inner_net],
                                                            output, least)[0]
                        return [("decomposed", inner_uses + outer_uses, net)]
        if inputs <= 3:
            fail(f"no tree of up to {SEARCH_CELLS} spares gives the {inputs}-input function {table:#x}")
        pick = min(range(inputs), key=lambda index: sum(len(support(cofactor(table, inputs, index, value), inputs - 1))
                                                        for value in (0, 1)))
        rest = [sources[index] for index in range(inputs) if index != pick]
        _, high_uses, high = self.implement(cofactor(table, inputs, pick, 1), rest, None, 0)[0]
        _, low_uses, low = self.implement(cofactor(table, inputs, pick, 0), rest, None, 0)[0]
        select = tabulate(3, lambda minterm: minterm >> 1 & 1 if minterm & 1 else minterm >> 2 & 1)
        _, select_uses, net = self.implement(select, [sources[pick], high, low], output, least)[0]
        return [("decomposed", high_uses + low_uses + select_uses, net)]


def cofactor(table, inputs, index, value):
    rest = [i for i in range(inputs) if i != index]

    def bit(minterm):
        old = sum(1 << i for position, i in enumerate(rest) if minterm >> position & 1) | value << index
        return table >> old & 1
    return tabulate(inputs - 1, bit)


# A bound set whose assignments fall into two classes of identical rows gives
# f = F(free, g(bound)), with g the class.
def bound_split(table, inputs, bound):
    free = [index for index in range(inputs) if index not in bound]
    rows = []
    for value in range(1 << len(bound)):
        base = sum(1 << index for position, index in enumerate(bound) if value >> position & 1)
        rows.append(tuple(table >> (base | sum(1 << index for position, index in enumerate(free)
                                                if point >> position & 1)) & 1
                          for point in range(1 << len(free))))
    classes = list(dict.fromkeys(rows))
    if len(classes) != 2:
        return None
    inner = tabulate(len(bound), lambda value: classes.index(rows[value]))
    outer = tabulate(len(free) + 1, lambda minterm: classes[minterm >> len(free) & 1][minterm & ((1 << len(free)) - 1)])
    return inner, outer, free


# CHECKS
# Every implementation is simulated on all input values against the Liberty
# function of what it replaces.
def simulate(uses, values, mask):
    values = dict(values)
    values[LO], values[HI] = 0, mask
    for use in uses:
        scope = {}
        for pin in use.kind.inputs:
            if use.pins.get(pin) not in values:
                fail(f"{use.kind.name} input {pin} is driven by nothing before it")
            scope[pin] = values[use.pins[pin]]
        values[use.pins[use.kind.output]] = use.kind.evaluate(scope, mask)
    return values


def check_gate(item, nets, outputs):
    mask = full_mask(len(nets))
    inputs = {net: column(index, len(nets)) for index, net in enumerate(nets)}
    values = simulate(item.uses, inputs, mask)
    for net, table in outputs.items():
        if values.get(net) != table:
            fail(f"implementation of {item.name} ({item.master}) differs from its function on {net}")


# CONES
def read_cones(path):
    cone = {"flops": [], "leaves": {}, "cells": [], "roots": [], "logic": []}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        if kind == "flop" and len(fields) >= 4:
            cone["flops"].append((fields[1], fields[2], fields[3], fields[4:]))
        elif kind == "leaf" and len(fields) == {"port": 4, "register": 5, "net": 5}.get(fields[2] if len(fields) > 2 else "", 0):
            cone["leaves"][fields[1]] = (fields[2], *fields[3:])
        elif kind == "cell" and len(fields) >= 5 and len(fields) % 2 == 1:
            cone["cells"].append((fields[1], fields[2], dict(zip(fields[3::2], fields[4::2]))))
        elif kind == "root" and len(fields) == 4:
            cone["roots"].append((fields[1], fields[2], fields[3]))
        elif kind == "logic" and len(fields) >= 6:
            cone["logic"].append((fields[1], fields[2], int(fields[3], 16), int(fields[4], 16), fields[5:]))
        else:
            fail(f"unparsed line {number} of {path}: {line.strip()[:80]}")
    if not cone["cells"] and not cone["flops"] and not cone["logic"]:
        fail(f"{path} holds an empty cone")
    if not cone["roots"]:
        fail(f"{path} has no root")
    return cone


def map_gate(mapper, library, name, master, pins):
    cell, inputs, outputs = library_cell(library, master)
    if cell["state"]:
        fail(f"cone cell {name} ({master}) holds state")
    if cell.get("tristate"):
        fail(f"cone cell {name} ({master}) has a tristate output")
    if not outputs or None in outputs.values():
        fail(f"cone cell {name} ({master}) has no Liberty function")
    for pin in inputs:
        if pin not in pins:
            fail(f"input {pin} of cone cell {name} is on no cone net")
    nets = list(dict.fromkeys(pins[pin] for pin in inputs))
    mask = full_mask(len(nets))
    scope = {pin: column(nets.index(pins[pin]), len(nets)) for pin in inputs}
    tables = {}
    for pin, function in outputs.items():
        if pin not in pins:
            continue
        _, code = compile_function(function)
        tables[pins[pin]] = apply(code, scope, mask)
    if not tables:
        fail(f"no output of cone cell {name} is on a cone net")

    # One choice per output, and the product of the alternatives for a cell with two
    alternatives = [("", [])]
    for net, table in tables.items():
        options = mapper.implement(table, nets, net)
        alternatives = [(method or other, uses + more) for method, uses in alternatives
                        for other, more, _ in options][:ALTERNATIVES]
    item = Item(name, master, alternatives, extra={"inputs": nets, "outputs": list(tables)})
    for index in range(len(alternatives)):
        item.choice = index
        check_gate(item, nets, tables)
    item.choice = 0
    return item


# LOGIC BY TABLE
# A rectified net is given as a truth table over its inputs with rows that
# no state reaches. Each filling of those rows is tried, up to a few, and the
# one with the fewest spares is kept.
def map_logic(mapper, name, output, table, free, inputs):
    rows = [row for row in range(1 << len(inputs)) if free >> row & 1]
    fills = [0] if len(rows) > 6 else range(1 << len(rows))
    alternatives = []
    for fill in fills:
        filled = table & ~free
        for index, row in enumerate(rows):
            filled |= (fill >> index & 1) << row
        for method, uses, _ in mapper.implement(filled, list(inputs), output):
            alternatives.append((len(uses), method, uses, filled))
    if not alternatives:
        fail(f"no spare tree gives the function of {name}")
    alternatives.sort(key=lambda entry: entry[0])
    item = Item(name, "logic", [(method, uses) for _, method, uses, _ in alternatives][:ALTERNATIVES],
                extra={"inputs": list(inputs), "outputs": [output]})
    care = full_mask(len(inputs)) & ~free
    for index in range(len(item.alternatives)):
        item.choice = index
        values = simulate(item.uses, {net: column(position, len(inputs)) for position, net in enumerate(inputs)},
                          full_mask(len(inputs)))
        if (values.get(output, -1) ^ table) & care:
            fail(f"implementation of {name} differs from its table")
    item.choice = 0
    return item


# FLOPS
# A spare flop resets to 0. A set flop is taken as the spare flop between two
# inverters, its SET_B on RESET_B, and a flop without reset gets RESET_B high.
def map_flop(mapper, library, kinds, cone, name, master, reset_pin, siblings):
    spare = [kind for kind in kinds if kind.state]
    if len(spare) != 1 or set(library_cell(library, spare[0].master)[1]) | {"Q"} != FLOP_PINS:
        fail("the spare kinds hold no single scan flop with CLK, D, RESET_B, SCD, SCE and Q")
    spare = spare[0]
    cell, inputs, outputs = library_cell(library, master)
    if not cell["state"]:
        fail(f"new flop {name} ({master}) holds no state")
    reset = {"RESET_B": "RESET_B", "SET_B": "SET_B", "-": None}.get(reset_pin, "bad")
    if reset == "bad" or set(inputs) != {"CLK", "D"} | ({reset} if reset else set()):
        fail(f"new flop {name} ({master}) with pins {' '.join(inputs)} maps onto no spare flop")
    inverted = reset == "SET_B"
    reference = siblings[0] if siblings else name
    roots = [net for root, pin, net in cone["roots"] if root == name and pin == "D"]
    if len(roots) != 1:
        fail(f"new flop {name} has no single root line for its D")
    leaves = {where[1]: net for net, (kind, *where) in cone["leaves"].items()
              if kind == "register" and where[0] == name}
    for pin, function in outputs.items():
        if function not in ("IQ", "IQ_N"):
            fail(f"output {pin} of {master} is neither the state nor its inverse")

    def invert(source, output):
        return mapper.implement(0b01, [source], output)[0][1]

    uses = []
    d_net = roots[0]
    if inverted:
        d_net = ("new", next(mapper.internal))
        uses += invert(roots[0], d_net)
    wanted = {leaves[pin]: (function == "IQ") != inverted for pin, function in outputs.items() if pin in leaves}
    direct = [net for net, same in wanted.items() if same]
    state_net = direct[0] if direct else ("new", next(mapper.internal))
    flop = Use(spare, {"CLK": ("pin", reference, "CLK"), "D": d_net,
                       "RESET_B": ("pin", reference, reset) if reset else HI,
                       "SCD": LO, "SCE": LO, "Q": state_net})
    uses.append(flop)
    for net, same in wanted.items():
        if not same:
            uses += invert(state_net, net)
    method = {"RESET_B": "reset flop", "SET_B": "set flop", None: "no reset"}[reset]

    # Data through the flop and its reset value, with D as the one variable
    split = uses.index(flop)
    spare_data = simulate(uses[:split], {roots[0]: 0b10}, 0b11)[d_net]
    for spare_state, state in ((spare_data, 0b10), (0, 0b11 if inverted else 0)):
        values = simulate(uses[split + 1:], {state_net: spare_state}, 0b11)
        for pin, function in outputs.items():
            if pin in leaves and values.get(leaves[pin]) != (state if function == "IQ" else state ^ 0b11):
                fail(f"spare flop mapping of {name} ({master}) does not keep its data or reset value")
    return Item(name, master, [(method, uses)], extra={"siblings": siblings})


# SPARES
@dataclass
class Spare:
    name: str
    cluster: str
    kind: str
    x: float
    y: float
    distance: float = 0.0


def read_spares(layout, kinds):
    masters = {kind.name: kind.master for kind in kinds}
    spares, ties = [], {}
    for cell in layout.cells:
        match = SPARE.match(cell.name)
        if not match:
            if cell.name.startswith("spare_"):
                fail(f"spare instance {cell.name} does not follow spare_cNNN_KIND_INDEX")
            continue
        cluster, kind, _ = match.groups()
        x, y = cell.centre
        if kind == "tie":
            ties[cluster] = cell.name
        elif masters.get(kind) != cell.master:
            fail(f"spare {cell.name} is a {cell.master}, not a {masters.get(kind, 'known kind')}")
        else:
            spares.append(Spare(cell.name, cluster, kind, x, y))
    if not spares:
        fail("the layout holds no spare cell")
    return spares, ties


def anchor_of(cone, layout):
    cells = {cell.name: cell for cell in layout.cells}
    pins = {name: (x, y) for name, x, y in layout.pins}
    new = {unescape(flop[0]) for flop in cone["flops"]}
    points, missing = {}, []
    places = [(kind, where[1:] if kind == "net" else where) for kind, *where in cone["leaves"].values()]
    places += [("register", (root,)) for root, _, _ in cone["roots"]]
    for kind, where in places:
        name = unescape(where[0])
        if kind == "port":
            if name not in pins:
                fail(f"port {name} is not in the layout")
            points["port " + name] = pins[name]
        elif name in cells:
            points[name] = cells[name].centre
        elif name in new:
            if name not in missing:
                missing.append(name)
        else:
            fail(f"{kind} {name} of the cone is not in the layout")
    if not points:
        fail("no cell or port of the cone is placed")
    # The median keeps a few far ends of the cone (pslverr of HR-4 sits in the
    # north band) from pulling the anchor into a macro group.
    x = statistics.median(point[0] for point in points.values())
    y = statistics.median(point[1] for point in points.values())
    return (x, y), points, missing


def allocate(items, within):
    def counts(uses):
        total = {}
        for use in uses:
            total[use.kind.name] = total.get(use.kind.name, 0) + 1
        return total

    # Items give up preferred choices, least loss first, until every kind fits
    while True:
        need = {}
        for item in items:
            for kind, count in counts(item.uses).items():
                need[kind] = need.get(kind, 0) + count
        short = sorted(kind for kind in need if need[kind] > len(within.get(kind, [])))
        if not short:
            return need, []
        best = None
        for kind, item in itertools.product(short, items):
            current = counts(item.uses)
            if not current.get(kind):
                continue
            for index, (_, uses) in enumerate(item.alternatives):
                other = counts(uses)
                delta = {name: other.get(name, 0) - current.get(name, 0) for name in set(other) | set(current)}
                if delta[kind] >= 0 or any(need.get(name, 0) + change > len(within.get(name, []))
                                           for name, change in delta.items() if change > 0):
                    continue
                if best is None or index - item.choice < best[0]:
                    best = (index - item.choice, item, index)
        if best is None:
            return need, short
        best[1].choice = best[2]


# OUTPUT
def connection(value, spare, ties, nets):
    if value in (LO, HI):
        tie = ties.get(spare.cluster)
        if tie is None:
            fail(f"cluster {spare.cluster} of {spare.name} has no tie cell")
        name = f"spare_c{spare.cluster}_{value[1].lower()}"
        nets.setdefault(name, f"tie {tie} {value[1]}")
        return name
    if isinstance(value, tuple) and value[0] == "pin":
        name = f"{plain_name(value[1])}_{value[2].lower()}"
        nets.setdefault(name, f"pin {value[1]} {value[2]}")
        return name
    return value


def rename_internal(item):
    names = {}
    for use in item.uses:
        for pin, value in use.pins.items():
            if isinstance(value, tuple) and value[0] == "new":
                if value not in names:
                    names[value] = f"{plain_name(item.name)}_n{len(names) + 1}"
                use.pins[pin] = names[value]
    return list(names.values())


# SLEW ESTIMATE
# Each net that the fix makes or extends is judged by its driver's Liberty
# slew at the pin load plus the wire of a minimum spanning tree over its
# pins. A net over the bound gets a spare buffer from the nearest cluster to
# the loads it adds, and the loads move behind it.
def spanning_length(points):
    if len(points) < 2:
        return 0.0
    inside, rest, total = [points[0]], list(points[1:]), 0.0
    while rest:
        distance, index = min((abs(px - qx) + abs(py - qy), position)
                              for position, (px, py) in enumerate(rest) for qx, qy in inside)
        total += distance
        inside.append(rest.pop(index))
    return total


def plan_buffers(args, items, roots, nets, free, cells, estimates):
    masters, layout_nets = read_connections(args.def_file)
    pin_nets = {}
    for net, pins in layout_nets.items():
        for instance, pin in pins:
            pin_nets.setdefault(instance, {})[pin] = net
    library = read_liberty([args.slews])
    wanted = {use.kind.master for item in items for use in item.uses} | {master for master in masters.values()
                                                                          if master in library}
    slews = read_slews(args.slews, wanted)

    def pin_cap(master, pin):
        return slews.get(master, {}).get("caps", {}).get(pin, 0.0)

    def is_output(master, pin):
        entry = library.get(master, {}).get("pins", {}).get(pin)
        return entry is not None and entry["direction"] == "output"

    # pins of each net: (point, master, pin, is driver)
    new_pins = {}
    for item in items:
        for use in item.uses:
            for pin, value in use.pins.items():
                if isinstance(value, str):
                    output = pin == (use.kind.output or "Q")
                    new_pins.setdefault(value, []).append(((use.spare.x, use.spare.y), use.kind.master, pin, output,
                                                           use))
    for root, pin, net in roots:
        cell = cells.get(unescape(root))
        if cell is None:
            return f"FAIL spare map: register {unescape(root)} is not placed"
        new_pins.setdefault(net, []).append((cell.centre, cell.master, pin, False, root))

    def existing(net):
        kind = nets.get(net, "")
        fields = kind.split()
        if kind.startswith("leaf register"):
            return pin_nets.get(unescape(fields[2]), {}).get(fields[3])
        if kind.startswith("leaf net"):
            return unescape(fields[2])
        if kind.startswith("leaf port"):
            # taken after the port's input buffer, as the layout stage takes it
            port_net = next((name for name, pins in layout_nets.items() if ("PIN", fields[2]) in pins), None)
            buffers = [instance for instance, pin in layout_nets.get(port_net, []) if instance != "PIN"]
            if len(buffers) != 1:
                raise MapError(f"input port {fields[2]} does not drive one input buffer")
            outputs = [name for pin, name in pin_nets[buffers[0]].items() if is_output(masters[buffers[0]], pin)]
            if len(outputs) != 1:
                raise MapError(f"the input buffer of {fields[2]} has no single output")
            return outputs[0]
        return None

    def judge(name, pins, old):
        points, load, driver = [], 0.0, None
        for point, master, pin, output, _ in pins:
            points.append(point)
            if output:
                driver = (master, pin)
            else:
                load += pin_cap(master, pin)
        if old is not None:
            for instance, pin in layout_nets.get(old, []):
                if instance == "PIN" or instance not in cells:
                    continue
                master = masters[instance]
                points.append(cells[instance].centre)
                if is_output(master, pin):
                    driver = (master, pin)
                else:
                    load += pin_cap(master, pin)
        if driver is None:
            raise MapError(f"net {unescape(name)} has no driver to judge")
        if driver[0] not in slews:
            raise MapError(f"no slew table for {driver[0]}, the driver of {unescape(name)}")
        length = spanning_length(points)
        slew = output_slew(slews[driver[0]], driver[1], args.input_slew, load + args.wire_cap * length)
        return length, slew, driver

    buffers = []
    for net in sorted(new_pins):
        kind = nets.get(net, "")
        if kind.startswith("tie") or kind.startswith("pin"):
            continue
        old = existing(net)
        length, slew, driver = judge(net, new_pins[net], old)
        if slew <= args.max_slew:
            estimates.append((net, length, slew, driver[0].split("__")[-1]))
            continue

        # Spare buffers from the driver's side towards the loads that the fix
        # adds, each driving at most BUFFER_STEP um, until every part passes.
        loads = [entry for entry in new_pins[net] if not entry[3]]
        if old is not None:
            starts = [cells[instance].centre for instance, _ in layout_nets.get(old, []) if instance in cells]
        else:
            starts = [entry[0] for entry in new_pins[net] if entry[3]]
        centre = (statistics.fmean(entry[0][0] for entry in loads), statistics.fmean(entry[0][1] for entry in loads))
        origin = min(starts, key=lambda point: (abs(point[0] - centre[0]) + abs(point[1] - centre[1]), point))
        far = [entry for entry in loads if abs(entry[0][0] - origin[0]) + abs(entry[0][1] - origin[1]) > BUFFER_NEAR]
        if not far:
            far = loads
        centre = (statistics.fmean(entry[0][0] for entry in far), statistics.fmean(entry[0][1] for entry in far))
        kept = [entry for entry in new_pins[net] if entry not in far]
        chain, current, position = [], net, origin
        while True:
            group = free.get("buf", [])
            if chain:
                # the free buffer within a step that gets nearest to the loads
                group = [spare for spare in group
                         if abs(spare.x - position[0]) + abs(spare.y - position[1]) <= BUFFER_STEP]
                target = centre
            else:
                target = origin
            if not group or len(chain) == MAX_BUFFERS:
                return (f"FAIL spare map: net {unescape(net)} needs a spare buffer within {BUFFER_STEP:g} um "
                        f"after {len(chain)} and none is free")
            spare = min(group, key=lambda spare: (abs(spare.x - target[0]) + abs(spare.y - target[1]), spare.name))
            free["buf"].remove(spare)
            spare.distance = abs(spare.x - target[0]) + abs(spare.y - target[1])
            kind_buffer = BUFFER_KIND[0]
            following = f"{net}_buffer{len(chain) + 1}"
            use = Use(kind_buffer, {"A": current, kind_buffer.output: following}, spare)
            chain.append((current, use))
            kept.append(((spare.x, spare.y), kind_buffer.master, "A", False, use))
            length, slew, driver = judge(current, kept, old if current == net else None)
            if slew > args.max_slew:
                return (f"FAIL spare map: net {unescape(current)} has an estimated slew of {slew:.3f} ns even with a "
                        f"spare buffer, over {args.max_slew:g} ns")
            estimates.append((current, length, slew, driver[0].split("__")[-1]))
            nets[following] = f"new buffer of {net}"
            buffers.append(Item(f"buffer_{plain_name(following)}", kind_buffer.master, [("buffer", [use])]))
            rest = [((spare.x, spare.y), kind_buffer.master, kind_buffer.output, True, use)] + far
            length, slew, driver = judge(following, rest, None)
            current, position, kept = following, (spare.x, spare.y), [rest[0]]
            if slew <= args.max_slew:
                estimates.append((following, length, slew, driver[0].split("__")[-1]))
                break
        for _, _, pin, _, owner in far:
            if isinstance(owner, Use):
                owner.pins[pin] = current
            else:
                next(root for root in roots if root[0] == owner and root[2] == net)[2] = current
    return buffers


BUFFER_KIND = []
BUFFER_NEAR = 150.0  # um, loads this close to the driver stay on its net
BUFFER_STEP = 600.0  # um, the wire that a spare buf_4 drives within the bound
MAX_BUFFERS = 4


# LOCAL PLACES
# Each cone cell's spares are taken nearest to the mean place of what it
# connects to: registers, layout nets (at their drivers) and the changed
# registers' D pins, with the other cone cells found by repeated averaging.
def local_targets(cone, items, layout):
    cells = {cell.name: cell.centre for cell in layout.cells}
    fixed = {}
    for net, (kind, *where) in cone["leaves"].items():
        name = unescape(where[1] if kind == "net" else where[0])
        if name in cells:
            fixed.setdefault(net, []).append(cells[name])
    for root, _, net in cone["roots"]:
        if unescape(root) in cells:
            fixed.setdefault(net, []).append(cells[unescape(root)])
    members = {}
    for item in items:
        for use in item.uses:
            for value in use.pins.values():
                if isinstance(value, str):
                    members.setdefault(item.name, set()).add(value)
    flop_nets = {}
    for net, (kind, *where) in cone["leaves"].items():
        if kind == "register":
            flop_nets.setdefault(where[0], set()).add(net)
    for item in items:
        members.setdefault(item.name, set()).update(flop_nets.get(item.name, set()))
        members[item.name].update(net for root, _, net in cone["roots"] if root == item.name)
    points = [point for group in fixed.values() for point in group]
    if not points:
        raise MapError("nothing of the cone is placed")
    start = (statistics.median(p[0] for p in points), statistics.median(p[1] for p in points))
    targets = {item.name: start for item in items}
    for _ in range(30):
        following = {}
        for item in items:
            gathered = [point for net in members.get(item.name, ()) for point in fixed.get(net, [])]
            if not gathered:
                for net in members.get(item.name, ()):
                    gathered += [targets[other.name] for other in items if other is not item
                                 and net in members.get(other.name, ())]
            following[item.name] = (statistics.fmean(p[0] for p in gathered),
                                    statistics.fmean(p[1] for p in gathered)) if gathered else start
        targets = following
    return targets


def main():
    parser = argparse.ArgumentParser(description="Map an ECO cone onto the placed spare cells near it.")
    parser.add_argument("--cones", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--spares", required=True, help="kinds, masters and counts of a cluster")
    parser.add_argument("--reach", type=float, default=150.0, help="um, Manhattan, from the cone's anchor")
    parser.add_argument("--map", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--clusters", help="write the clusters within reach here, nearest first")
    parser.add_argument("--local", action="store_true", help="take each cell's spares nearest to what it joins")
    parser.add_argument("--beyond", action="store_true", help="take farther spares when those in reach fall short")
    parser.add_argument("--slews", help="Liberty file for the slew of each new net; plans spare buffers")
    parser.add_argument("--max-slew", type=float, default=0.8, help="ns, the slew limit less the margin")
    parser.add_argument("--input-slew", type=float, default=0.3, help="ns, at each driver's input")
    parser.add_argument("--wire-cap", type=float, default=0.0002, help="pF per um")
    args = parser.parse_args()

    lines = [f"Spare map of {args.cones} onto {args.def_file}", ""]
    Path(args.map).unlink(missing_ok=True)
    try:
        result = run(args, lines)
    except (MapError, OSError, ValueError) as error:
        result = f"FAIL spare map: {error}"
    lines.append(result)
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not result.startswith("PASS "):
        Path(args.map).unlink(missing_ok=True)
        sys.exit(1)


def run(args, lines):
    library = read_liberty(args.lib)
    for master in tristate_cells(args.lib):
        library[master]["tristate"] = True
    kinds = read_kinds(args.spares, library)
    BUFFER_KIND[:] = [kind for kind in kinds if kind.name == "buf"]
    cone = read_cones(args.cones)
    layout = read_def(args.def_file, read_lef(args.lef))
    spares, ties = read_spares(layout, kinds)
    reach = args.reach

    # MAPPING
    mapper = Mapper(kinds)
    items = [map_gate(mapper, library, name, master, pins) for name, master, pins in cone["cells"]]
    items += [map_logic(mapper, *entry) for entry in cone["logic"]]
    flops = [map_flop(mapper, library, kinds, cone, *flop) for flop in cone["flops"]]
    drivers = {net: "leaf" for net in cone["leaves"]}
    for item in items:
        for net in item.extra["outputs"]:
            if net in drivers:
                fail(f"cone net {net} has two drivers")
            drivers[net] = item.name
    for item in items:
        for net in item.extra["inputs"]:
            if net not in drivers:
                fail(f"cone net {net} at {item.name} is neither a leaf nor driven by a cone cell")
    for root, _, net in cone["roots"]:
        if net not in drivers:
            fail(f"cone net {net} at root {root} is neither a leaf nor driven by a cone cell")

    # SPARES WITHIN REACH
    (x, y), points, missing = anchor_of(cone, layout)
    for spare in spares:
        spare.distance = abs(spare.x - x) + abs(spare.y - y)
    within = {}
    for spare in sorted(spares, key=lambda spare: (spare.distance, spare.name)):
        if spare.distance <= reach:
            within.setdefault(spare.kind, []).append(spare)
    clusters = list(dict.fromkeys(spare.cluster for spare in sorted(spares, key=lambda spare: spare.distance)
                                  if spare.distance <= reach))
    if args.clusters:
        Path(args.clusters).write_text("".join(f"{cluster}\n" for cluster in clusters))
    ports = sum(1 for point in points if point.startswith("port "))
    lines.append(f"Anchor ({x:.1f}, {y:.1f}) um, the median of {len(points) - ports} cells and {ports} ports"
                 + (f" ({len(missing)} new flops of the cone are not placed)" if missing else "") + ".")
    far = sorted((abs(px - x) + abs(py - y), name) for name, (px, py) in points.items()
                 if abs(px - x) + abs(py - y) > reach)
    for distance, name in far:
        lines.append(f"Beyond the reach, joined by a long net: {name}, {distance:.1f} um from the anchor.")
    lines.append(f"Reach {reach:g} um: {sum(len(group) for group in within.values())} spares "
                 f"in {len(clusters)} clusters.")
    lines.append("")

    pool = within
    if args.local:
        pool = {}
        for spare in sorted(spares, key=lambda spare: (spare.distance, spare.name)):
            pool.setdefault(spare.kind, []).append(spare)
    need, short = allocate(items + flops, pool)
    width = max(len(kind.name) for kind in kinds) + 2
    lines.append(f"{'kind':{width}}{'master':28}{'needed':>8}{'in reach':>10}{'placed':>8}")
    for kind in kinds:
        placed = sum(1 for spare in spares if spare.kind == kind.name)
        lines.append(f"{kind.name:{width}}{kind.master:28}{need.get(kind.name, 0):>8}"
                     f"{len(within.get(kind.name, [])):>10}{placed:>8}")
    lines.append("")
    if short and args.beyond:
        lines.append("Too few spares within the reach: " + ", ".join(
            f"{kind} {need[kind]} needed, {len(within.get(kind, []))} in reach" for kind in short)
            + ". Farther clusters are taken, nearest first.")
        within = {}
        for spare in sorted(spares, key=lambda spare: (spare.distance, spare.name)):
            within.setdefault(spare.kind, []).append(spare)
        need, short = allocate(items + flops, within)
        if short:
            return ("FAIL spare map: too few spares in the layout: "
                    + ", ".join(f"{kind} {need[kind]} needed, {len(within.get(kind, []))} placed" for kind in short))
    if short:
        return (f"FAIL spare map: too few spares within {reach:g} um of the anchor: "
                + ", ".join(f"{kind} {need[kind]} needed, {len(within.get(kind, []))} in reach" for kind in short))

    # ASSIGNMENT
    free = {kind: list(group) for kind, group in pool.items()}
    if args.local:
        targets = local_targets(cone, items + flops, layout)
        for item in items + flops:
            tx, ty = targets[item.name]
            for use in item.uses:
                group = free[use.kind.name]
                spare = min(group, key=lambda spare: (abs(spare.x - tx) + abs(spare.y - ty), spare.name))
                group.remove(spare)
                spare.distance = abs(spare.x - tx) + abs(spare.y - ty)
                use.spare = spare
    else:
        for item in items + flops:
            for use in item.uses:
                use.spare = free[use.kind.name].pop(0)

    # CLOCK LEAF
    # With the spare chosen, a new flop takes its clock and reset from the
    # nearest flop of the same clock and reset.
    cells = {cell.name: cell for cell in layout.cells}
    for flop in flops if args.local else []:
        spare_flop = next(use for use in flop.uses if use.kind.state)
        placed = [unescape(name) for name in flop.extra["siblings"] if unescape(name) in cells]
        if not placed:
            fail(f"no flop of the clock and reset of {flop.name} is placed")
        nearest = min(placed, key=lambda name: (abs(cells[name].centre[0] - spare_flop.spare.x)
                                                + abs(cells[name].centre[1] - spare_flop.spare.y), name))
        for pin in ("CLK", "RESET_B"):
            value = spare_flop.pins[pin]
            if isinstance(value, tuple) and value[0] == "pin":
                spare_flop.pins[pin] = ("pin", nearest.replace("[", "\\[").replace("]", "\\]"), value[2])

    nets = {}
    new_flops = {flop.name for flop in flops}
    for net, (kind, *where) in sorted(cone["leaves"].items()):
        nets[net] = "cone" if where[0] in new_flops else f"leaf {kind} {' '.join(where)}"
    for _, _, pins in cone["cells"]:
        for net in pins.values():
            nets.setdefault(net, "cone")
    for _, output, _, _, inputs in cone["logic"]:
        for net in [output] + list(inputs):
            nets.setdefault(net, "cone")
    for item in items + flops:
        for net in rename_internal(item):
            nets[net] = f"new {item.name}"
    roots = [list(root) for root in cone["roots"] if not any(root[0] == flop.name for flop in flops)]

    # SLEW OF EACH NEW CONNECTION
    estimates = []
    if args.slews:
        buffers = plan_buffers(args, items + flops, roots, nets, free, cells, estimates)
        if isinstance(buffers, str):
            return buffers
        items += buffers

    map_lines = [f"anchor {x:.3f} {y:.3f} reach {reach:g}"]
    for item in items + flops:
        map_lines.append(f"{'gate' if item in items else 'flop'} {item.name} {item.master} {len(item.uses)} "
                         f"{item.method.replace(' ', '_')}")
        for use in item.uses:
            pins = " ".join(f"{pin}={connection(value, use.spare, ties, nets)}"
                            for pin, value in sorted(use.pins.items()))
            map_lines.append(f"spare {item.name} {use.spare.name} {use.kind.name} {use.kind.master} "
                             f"{use.spare.distance:.1f} {pins}")
    for root, pin, net in roots:
        map_lines.append(f"root {root} {pin} {net}")
    for net, length, slew, driver in estimates:
        map_lines.append(f"estimate {net} {length:.1f} {slew:.3f} {driver}")
    header = ["# Spare flops keep SCD and SCE on their cluster's LO net"
              + (" until the layout stage stitches them into a chain." if args.local else "."),
              "# A set flop maps onto a spare flop between an inverter on D and one on Q, with SET_B on RESET_B.",
              "# A flop without reset maps onto a spare flop with RESET_B on the tie's HI."]
    Path(args.map).write_text("\n".join(header + map_lines[:1] + [f"net {net} {kind}" for net, kind in
                                                                  sorted(nets.items())] + map_lines[1:]) + "\n")

    # TABLES
    name_width = max(len(unescape(item.name)) for item in items + flops) + 2
    lines.append(f"{'cone cell':{name_width}}{'master':28}{'spares':>7}  method, kinds")
    for item in items + flops:
        kinds_used = " ".join(use.kind.name for use in item.uses)
        lines.append(f"{unescape(item.name):{name_width}}{item.master:28}{len(item.uses):>7}  "
                     f"{item.method}, {kinds_used}")
    lines.append("")
    used = [use.spare for item in items + flops for use in item.uses]
    farthest = max(used, key=lambda spare: spare.distance)
    lines.append(f"Farthest spare used: {farthest.name}, {farthest.distance:.1f} um from the anchor.")
    beyond = [spare for spare in used if spare.distance > reach]
    if beyond:
        lines.append(f"{len(beyond)} spares lie beyond the {reach:g} um reach.")
    if args.slews:
        lines.append("")
        lines.append(f"{'spare':30}{'cluster':>8}{'kind':>7}{'distance (um)':>15}  stands for")
        for item in items + flops:
            for use in item.uses:
                lines.append(f"{use.spare.name:30}{use.spare.cluster:>8}{use.kind.name:>7}"
                             f"{use.spare.distance:>15.1f}  {unescape(item.name)}")
        lines.append("")
        lines.append(f"Estimated nets at {args.input_slew:g} ns input slew and {args.wire_cap * 1000:g} fF/um, "
                     f"against {args.max_slew:g} ns:")
        lines.append(f"{'net':44}{'length (um)':>12}{'slew (ns)':>11}  driver")
        for net, length, slew, driver in estimates:
            lines.append(f"{unescape(net):44}{length:>12.1f}{slew:>11.3f}  {driver}")
    lines.append(("Spare flops keep SCD and SCE tied low here, and the layout stage stitches them into a chain. "
                  if args.local else "Spare flops keep SCD and SCE tied low. ")
                 + "A set flop would take an inverter on D and on Q with "
                 "SET_B on RESET_B, and a flop without reset would have RESET_B on the tie's HI.")
    lines.append("")
    where = f"within {reach:g} um of the anchor" if not beyond else f"({len(beyond)} beyond {reach:g} um of the anchor)"
    return (f"PASS spare map: {len(items)} gates and {len(flops)} flops of the cone onto {len(used)} spares {where}")


if __name__ == "__main__":
    main()
