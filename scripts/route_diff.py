#!/usr/bin/env python3
import argparse
import sys



def read_routes(path):
    routes = {}
    section = False
    name = None
    text = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            section = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if not section:
            continue
        if words[0] == "-":
            name = words[1]
            text = [line.strip()]
        else:
            text.append(line.strip())
        if line.rstrip().endswith(";"):
            routes[name] = " ".join(text)
            name = None
    if not routes:
        raise ValueError(f"{path} has no nets")
    return routes


def main():
    parser = argparse.ArgumentParser(description="Nets whose pins or wires differ between two routed DEFs.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--changed", required=True, help="nets that the stage routed again, one a line")
    parser.add_argument("--out", required=True, help="the neighbouring nets that moved, one a line")
    args = parser.parse_args()
    try:
        old, new = read_routes(args.old), read_routes(args.new)
        changed = {line.strip() for line in open(args.changed) if line.strip()}
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL route diff: {error}")
    differ = sorted(net for net in set(old) | set(new) if old.get(net) != new.get(net))
    unknown = sorted(net for net in changed if net not in old and net not in new)
    if unknown:
        sys.exit(f"FAIL route diff: routed nets not in either DEF, such as {unknown[0]}")
    neighbours = [net for net in differ if net not in changed]
    with open(args.out, "w") as channel:
        channel.write("".join(f"{net}\n" for net in neighbours))
    print(f"route diff: {len(differ)} nets differ, {len([net for net in differ if net in changed])} of them "
          f"routed again by the stage, {len(neighbours)} neighbouring nets moved by the router")


if __name__ == "__main__":
    main()
