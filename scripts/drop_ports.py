#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"drop_ports: {message}", file=sys.stderr)
    sys.exit(1)


def drop(text, top, ports):
    header = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not header:
        fail(f"no module {top}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        fail(f"module {top} has no end")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"{top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    body = text[header.end():body_end]

    # Each port becomes a plain wire, so that the logic that drove it stays in place.
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        if len(declaration.findall(body)) != 1:
            fail(f"expected one output declaration of {port}")
        has_wire = re.search(rf"^\s*wire\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;", body, re.M)
        body = declaration.sub("" if has_wire else rf"\1wire\2{port};", body)

    start = text[:header.start(1)]
    return start + ",\n    ".join(kept) + text[header.end(1):header.end()] + body + text[body_end:]


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_\d+$")


def tie_lockups(text, top, cell):
    if not cell:
        fail("no lockup cell")
    header = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S | re.M)
    body_end = text.find("endmodule", header.end())
    body = text[header.end():body_end]
    ports = {name.strip() for name in header.group(1).split(",")}

    # READERS OF EACH NET
    cells = {}
    readers = {}
    lockups = []
    for match in INSTANCE.finditer(body):
        kind, name = match.group(1), match.group(2).strip()
        pins = dict(PIN.findall(match.group(3)))
        pins = {pin: net.strip() for pin, net in pins.items()}
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            readers.setdefault(net, []).append((name, pin))
        if kind == cell:
            lockups.append((match, name, pins))

    # A lockup output may reach scan data pins alone, through buffers, so that tying it low changes nothing
    # while scan_en is held low. An antenna diode on the way reads nothing. Any other reader is a stitching
    # fault and stops the copy.
    for match, name, pins in lockups:
        if "Q" not in pins:
            fail(f"lockup {name} has no pin Q")
        pending = [(pins["Q"], name)]
        while pending:
            net, driver = pending.pop()
            if re.sub(r"\[\d+\]$", "", net) in ports:
                fail(f"lockup {name} reaches the port {net}")
            for reader, pin in readers.get(net, []):
                kind, reader_pins = cells[reader]
                if reader == driver and pin in ("Q", "X"):
                    continue
                if pin == "DIODE":
                    continue
                if BUFFER.search(kind) and pin == "A" and "X" in reader_pins:
                    pending.append((reader_pins["X"], reader))
                elif pin != "SCD":
                    fail(f"lockup {name} reaches pin {pin} of {reader}")

    # TIE OFF
    for match, name, pins in reversed(lockups):
        body = body[:match.start()] + f"  assign {pins['Q']} = 1'b0;" + body[match.end():]
    print(f"drop_ports: {len(lockups)} lockup latches tied low")
    return text[:header.end()] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports of its top made into wires "
                                     "and its scan lockup latches tied low.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--lockup", help="cell of the scan lockup latches, which are tied low")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.port:
        text = drop(text, args.top, args.port)
    if args.lockup is not None:
        text = tie_lockups(text, args.top, args.lockup)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
