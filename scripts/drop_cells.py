#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

CONNECTION = re.compile(r"[ \t]*\(\s*(\S+)\s+(\S+)\s*\)")
NET_SECTIONS = ("NETS", "SPECIALNETS")


def fail(message):
    print(f"drop_cells: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    """DEF statements of a section, each from its dash to its semicolon, as lists of lines."""
    pending = []
    for line in lines:
        pending.append(line)
        if line.rstrip().endswith(";"):
            yield pending
            pending = []
    if pending:
        fail("section ends inside a statement")


def drop_connections(statement, dropped):
    """The statement without the (instance pin) pairs of dropped instances, or None if no pin is left."""
    text = "".join(statement)
    head_end = text.find("+")
    if head_end < 0:
        head_end = text.rfind(";")
    head = text[:head_end]
    pairs = CONNECTION.findall(head)
    kept = [pair for pair in pairs if unescape(pair[0]) not in dropped]
    if len(kept) == len(pairs):
        return statement
    if not kept:
        return None
    head = CONNECTION.sub(lambda match: "" if unescape(match.group(1)) in dropped else match.group(0), head)
    return [head + text[head_end:]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--prefix", help="instance name prefix to drop")
    group.add_argument("--pattern", help="instance name pattern to drop, with * and ?")
    args = parser.parse_args()
    key = args.prefix or re.split(r"[*?\[]", args.pattern)[0]

    def matches(name):
        return name.startswith(args.prefix) if args.prefix else fnmatch.fnmatchcase(name, args.pattern)

    lines = open(args.source).readlines()
    output = []
    dropped = set()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        section = words[0] if words else ""
        if section not in ("COMPONENTS",) + NET_SECTIONS or len(words) < 2 or not words[1].isdigit():
            output.append(lines[index])
            index += 1
            continue

        end = index + 1
        while end < len(lines) and lines[end].split()[:2] != ["END", section]:
            end += 1
        if end == len(lines):
            fail(f"no END {section}")
        kept = []
        for statement in statements(lines[index + 1:end]):
            if section == "COMPONENTS":
                name = unescape(statement[0].split()[1])
                if matches(name):
                    dropped.add(name)
                    continue
            elif dropped and key in unescape("".join(statement)):
                statement = drop_connections(statement, dropped)
                if statement is None:
                    continue
            kept.append(statement)

        output.append(f"{section} {len(kept)} ;\n")
        for statement in kept:
            output.extend(statement)
        output.append(lines[end])
        index = end + 1

    what = f"starts with {args.prefix}" if args.prefix else f"matches {args.pattern}"
    if not dropped:
        fail(f"no component {what}")
    with open(args.target, "w") as handle:
        handle.writelines(output)
    print(f"dropped {len(dropped)} components that {'start with ' + args.prefix if args.prefix else 'match ' + args.pattern}")


if __name__ == "__main__":
    main()
