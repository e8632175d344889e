#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"^spare_c\d{3}_[a-z0-9]+_\d+$")


def fail(message):
    sys.exit(f"spare netlist: {message}")


# SPARES OF THE LAYOUT
# Components named spare_* and the nets that join their pins, from the DEF.
def read_spares(path, used_allowed=False):
    cells = {}
    nets = {}
    section = None
    entry = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        entry += " " + line.strip()
        if not entry.rstrip().endswith(";"):
            continue
        text, entry = entry.strip(), ""
        if not text.startswith("- "):
            fail(f"unparsed {section} entry: {text[:80]}")
        name = text.split()[1]
        if section == "COMPONENTS" and name.startswith("spare_"):
            if not SPARE.match(name):
                fail(f"spare cell {name} does not follow spare_cNNN_KIND_INDEX")
            cells[name] = {"master": text.split()[2], "pins": {}}
        elif section == "NETS":
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
            for instance, pin in pins:
                if instance in cells:
                    cells[instance]["pins"][pin] = name
                    nets[name] = True
    if not cells:
        fail(f"no spare cells in {path}")
    used = set()
    for name, cell in cells.items():
        if not cell["pins"]:
            fail(f"spare cell {name} has no connection")
        for net in cell["pins"].values():
            if not net.startswith("spare_"):
                if not used_allowed:
                    fail(f"spare cell {name} is joined to the design's net {net}")
                used.add(name)
    # A spare that a fix uses stands for logic of the synthesized netlist.
    for name in used:
        del cells[name]
    nets = {net for cell in cells.values() for net in cell["pins"].values()}
    return cells, sorted(nets), sorted(used)


def main():
    parser = argparse.ArgumentParser(description="Add the spare cells of a layout to a synthesized netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", action="store_true",
                        help="leave out the spares that a fix joined to the design's nets")
    args = parser.parse_args()

    cells, nets, used = read_spares(args.def_file, args.used)
    lines = open(args.netlist).read().split("\n")
    start = next((index for index, line in enumerate(lines)
                  if re.match(rf"\s*module\s+{re.escape(args.top)}\s*\(", line)), None)
    if start is None:
        fail(f"module {args.top} not in {args.netlist}")
    end = next((index for index in range(start, len(lines)) if lines[index].strip() == "endmodule"), None)
    if end is None:
        fail(f"module {args.top} has no endmodule")

    added = [f"  wire {net};" for net in nets]
    for name in sorted(cells):
        cell = cells[name]
        pins = ", ".join(f".{pin}({net})" for pin, net in sorted(cell["pins"].items()))
        added.append(f"  {cell['master']} {name} ({pins});")
    lines[end:end] = added
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"spare netlist: {len(cells)} cells and {len(nets)} tie nets added to {args.top}"
          + (f", {len(used)} used spares left out" if args.used else ""))


if __name__ == "__main__":
    main()
