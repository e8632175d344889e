#!/usr/bin/env python3
"""Compare the logic cones of two flat gate netlists of the same block, register by register."""

import argparse
import hashlib
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
MACRO_OUTPUT = re.compile(r"^dout[01]$")
SEQUENTIAL = re.compile(r"^(s?e?df|dlx|dlr|s?dlclkp)")
BUFFER = re.compile(r"^(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")
INVERTER = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)$")
SYMMETRIC = re.compile(r"^(and|or|nand|nor|xor|xnor)[234]$|^maj3$")
PHYSICAL = re.compile(r"^(fill|tapvpwrvgnd|decap|diode)$")

# Scan, clock and physical pins carry no function of the cone.
SKIPPED_PINS = {"CLK", "CLK_N", "SCD", "SCE", "clk0", "clk1", "DIODE"}

CELL_PREFIX = "sky130_fd_sc_hd__"


def cell_base(cell):
    name = cell[len(CELL_PREFIX):] if cell.startswith(CELL_PREFIX) else cell
    return re.sub(r"_\d+$", "", name)


def strip_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_top(text, separator=","):
    depth = 0
    parts = []
    current = []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part for part in (p.strip() for p in parts) if part]


def expand(expression, widths):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    constant = re.match(r"^(\d+)'b([01xz]+)$", expression)
    if constant:
        return [f"1'b{bit}" for bit in constant.group(2)]
    name = strip_name(expression)
    ranged = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if ranged and not expression.startswith("\\"):
        base, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        sys.exit(f"FAIL no module {top} in {path}")
    body = match.group(1)
    header_end = body.index(";")
    statements = body[header_end + 1:]

    widths = {}
    inputs = []
    outputs = []
    instances = {}
    assigns = []
    token = re.compile(r"(\\\S+|[^;])*?;", flags=re.S)
    for statement in (m.group(0)[:-1].strip() for m in token.finditer(statements)):
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, flags=re.S)
        if declaration:
            kind = declaration.group(1)
            for raw in split_top(declaration.group(5)):
                name = strip_name(raw)
                if declaration.group(2):
                    widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    bits = expand(name, widths)
                else:
                    bits = [name]
                if kind == "input":
                    inputs.extend(bits)
                elif kind == "output":
                    outputs.extend(bits)
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((left.strip(), right.strip()))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            sys.exit(f"FAIL unparsed statement in {path}: {statement[:120]}")
        cell, name, connections = instance.group(1), strip_name(instance.group(2)), instance.group(3)
        pins = {}
        for connection in split_top(connections):
            pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, flags=re.S)
            if not pin:
                sys.exit(f"FAIL unparsed connection of {name}: {connection[:120]}")
            pins[pin.group(1)] = pin.group(2)
        instances[name] = (cell, pins)

    netlist = {"inputs": inputs, "outputs": outputs, "cells": {}, "driver": {}, "aliases": {}}
    for left, right in assigns:
        for target, source in zip(expand(left, widths), expand(right, widths)):
            netlist["aliases"][target] = source
    for name, (cell, pins) in instances.items():
        base = cell_base(cell)
        if PHYSICAL.match(base):
            continue
        connected = {}
        for pin, expression in pins.items():
            bits = expand(expression, widths)
            if len(bits) == 1:
                connected[pin] = bits[0]
            else:
                width = len(bits)
                for offset, bit in enumerate(bits):
                    connected[f"{pin}[{width - 1 - offset}]"] = bit
        netlist["cells"][name] = (cell, connected)
        for pin, net in connected.items():
            pin_base = pin.split("[")[0]
            if pin_base in OUTPUT_PINS or MACRO_OUTPUT.match(pin_base):
                if net in netlist["driver"]:
                    sys.exit(f"FAIL net {net} has two drivers in {path}")
                netlist["driver"][net] = (name, pin)
    return netlist


class Cones:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.inputs = set(netlist["inputs"])

    def is_boundary(self, name):
        cell = self.netlist["cells"][name][0]
        return not cell.startswith(CELL_PREFIX) or SEQUENTIAL.match(cell_base(cell)) is not None

    def signature(self, net):
        """(inverted, digest) of a net, computed without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending = self.leaf(current)
            if pending is not None:
                self.memo[current] = pending
                stack.pop()
                continue
            name, pin = self.netlist["driver"][current]
            cell, connected = self.netlist["cells"][name]
            sources = [n for p, n in connected.items() if not self.is_output(p) and p not in SKIPPED_PINS]
            missing = [n for n in sources if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[current] = self.combine(cell, pin, connected)
            stack.pop()
        return self.memo[net]

    @staticmethod
    def is_output(pin):
        pin_base = pin.split("[")[0]
        return pin_base in OUTPUT_PINS or MACRO_OUTPUT.match(pin_base) is not None

    def leaf(self, net):
        if net in self.netlist["aliases"]:
            source = self.netlist["aliases"][net]
            return self.memo.get(source) if source in self.memo else self.leaf_or_none(source)
        if net.startswith("1'b"):
            return (False, "const:" + net[3:])
        if net in self.inputs:
            return (False, "port:" + net)
        if net not in self.netlist["driver"]:
            return (False, "undriven:" + net)
        name, pin = self.netlist["driver"][net]
        cell = self.netlist["cells"][name][0]
        if cell_base(cell) == "conb":
            return (False, "const:" + ("1" if pin == "HI" else "0"))
        if self.is_boundary(name):
            return (False, f"boundary:{name}/{pin}")
        return None

    def leaf_or_none(self, net):
        value = self.leaf(net)
        if value is None:
            return self.signature(net)
        return value

    def combine(self, cell, pin, connected):
        base = cell_base(cell)
        inputs = sorted((p, self.memo[n]) for p, n in connected.items()
                        if not self.is_output(p) and p not in SKIPPED_PINS)
        if BUFFER.match(base) and len(inputs) == 1:
            return inputs[0][1]
        if INVERTER.match(base) and len(inputs) == 1:
            inverted, digest = inputs[0][1]
            return (not inverted, digest)
        if SYMMETRIC.match(base):
            terms = sorted(f"{int(s[0])}{s[1]}" for _, s in inputs)
        else:
            terms = [f"{p}={int(s[0])}{s[1]}" for p, s in inputs]
        text = f"{base}.{pin}(" + ",".join(terms) + ")"
        return (False, hashlib.sha1(text.encode()).hexdigest())


def endpoints(netlist):
    """Every compared point: data pins of registers, gates and macros, and the outputs."""
    points = {}
    for name, (cell, connected) in netlist["cells"].items():
        if cell.startswith(CELL_PREFIX) and not SEQUENTIAL.match(cell_base(cell)):
            continue
        for pin, net in connected.items():
            if Cones.is_output(pin) or pin in SKIPPED_PINS:
                continue
            points[f"{name}/{pin}"] = (name, net)
    for port in netlist["outputs"]:
        points[f"port {port}"] = (f"port {port}", port)
    return points


def register_of(point):
    return point.rsplit("/", 1)[0] if not point.startswith("port ") else point


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", required=True, help="registers whose cones may differ or be new")
    arguments = parser.parse_args()

    expected = set()
    with open(arguments.expect) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words:
                expected.add(words[0])
    if not expected:
        sys.exit(f"FAIL {arguments.expect} lists no register")

    before = read_netlist(arguments.before, arguments.top)
    after = read_netlist(arguments.after, arguments.top)
    before_cones = Cones(before)
    after_cones = Cones(after)
    before_points = endpoints(before)
    after_points = endpoints(after)

    changed = set()
    removed = set()
    for point, (owner, net) in before_points.items():
        if point not in after_points:
            removed.add(register_of(point))
            continue
        if before_cones.signature(net) != after_cones.signature(after_points[point][1]):
            changed.add(register_of(point))
    added = {register_of(p) for p in after_points if p not in before_points}

    def short(names):
        return [re.sub(r"\$_.*$", "", n) for n in sorted(names)]

    def matches(name):
        return any(re.sub(r"\$_.*$", "", name) == pattern or re.fullmatch(pattern.replace(".", r"\.")
                   .replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), re.sub(r"\$_.*$", "", name))
                   for pattern in expected)

    unexpected = sorted(n for n in changed | added if not matches(n))
    unseen = sorted(p for p in expected
                    if not any(matches(n) and (re.sub(r"\$_.*$", "", n) == p or "*" in p)
                               for n in changed | added))

    print(f"compared {len(before_points)} points of {len(before['cells'])} cells against "
          f"{len(after_points)} points of {len(after['cells'])} cells")
    print(f"changed cones: {len(changed)}: " + " ".join(short(changed)))
    print(f"new: {len(added)}: " + " ".join(short(added)))
    status = 0
    if removed:
        print(f"FAIL {len(removed)} compared points are gone: " + " ".join(short(removed)[:20]))
        status = 1
    if unexpected:
        print(f"FAIL {len(unexpected)} cones differ that the patch does not name: " + " ".join(short(unexpected)[:20]))
        status = 1
    if unseen:
        print(f"FAIL {len(unseen)} listed registers show no change: " + " ".join(unseen))
        status = 1
    if status == 0:
        print("cone diff: PASS, the netlists differ only in the listed cones")
    return status


if __name__ == "__main__":
    sys.exit(main())
