#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"def reconnect: {message}")


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one instance pin moved to another net.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--instance", required=True, help="as the DEF writes it")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--to", required=True, help="net that takes the pin, as the DEF writes it")
    args = parser.parse_args()

    pin = re.compile(r"\(\s*" + re.escape(args.instance) + r"\s+" + re.escape(args.pin) + r"\s*\)\s*")
    lines = open(args.source).readlines()
    section = False
    removed = added = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["NETS"]:
            section = True
        elif words[:2] == ["END", "NETS"]:
            section = False
        if not section:
            continue
        if pin.search(line) and not removed:
            lines[index] = pin.sub("", line, count=1)
            removed = True
        if words[:2] == ["-", args.to] and not added:
            head = len(line.split(" + ")[0].rstrip(" ;\n"))
            lines[index] = line[:head] + f" ( {args.instance} {args.pin} )" + line[head:]
            added = True
    if not removed:
        fail(f"no pin {args.instance} {args.pin} on a net")
    if not added:
        fail(f"no net {args.to}")
    with open(args.target, "w") as handle:
        handle.writelines(lines)
    print(f"def reconnect: {args.instance} {args.pin} moved to {args.to}")


if __name__ == "__main__":
    main()
