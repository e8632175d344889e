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


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports of its top made into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.port:
        text = drop(text, args.top, args.port)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
