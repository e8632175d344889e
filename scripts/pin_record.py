#!/usr/bin/env python3
"""Record a layout's outline, pins in order, macro places and power grid, or check a DEF against a record."""

import argparse
import hashlib
import re
import sys


def sections(path):
    """The die area, every pin's text in order, the macros' places and the grid's digest."""
    die = None
    pins = []
    macros = []
    grid = hashlib.sha256()
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = " ".join(line.split())
            if text.startswith("DIEAREA"):
                die = text
            elif re.match(r"^(PINS|COMPONENTS|SPECIALNETS) \d+ ;$", text):
                section = text.split()[0]
            elif text.startswith("END ") and section and text == "END " + section:
                section = None
            elif section == "PINS":
                if text.startswith("- "):
                    current = [text.split()[1], hashlib.sha256()]
                    pins.append(current)
                current[1].update(text.encode())
            elif section == "COMPONENTS" and text.startswith("- ") and " sky130_sram_" in text:
                fields = text.split()
                place = re.search(r"\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if place is None:
                    sys.exit(f"FAIL macro {fields[1]} has no place")
                macros.append(f"{fields[1]} {fields[2]} {place.group(2)} {place.group(3)} {place.group(4)}")
            elif section == "SPECIALNETS":
                grid.update(text.encode())
    if die is None or not pins or not macros:
        sys.exit(f"FAIL {path}: die area, pins or macros missing")
    lines = [die]
    lines += [f"pin {name} {digest.hexdigest()[:16]}" for name, digest in pins]
    lines += [f"macro {entry}" for entry in sorted(macros)]
    lines.append(f"grid {grid.hexdigest()[:16]}")
    return lines


def pin_table(path):
    """Every signal pin as name, layer and box in database units, in the DEF's order."""
    rows = []
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = " ".join(line.split())
            if re.match(r"^PINS \d+ ;$", text):
                section = "PINS"
                continue
            if text == "END PINS":
                break
            if section != "PINS":
                continue
            if text.startswith("- "):
                current = {"name": text.split()[1], "special": "+ SPECIAL" in text, "boxes": []}
                rows.append(current)
            shape = re.match(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", text)
            if shape:
                current["boxes"].append([shape.group(1)] + [int(value) for value in shape.groups()[1:]])
            place = re.match(r"^\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$", text)
            if place:
                current["place"] = (int(place.group(2)), int(place.group(3)), place.group(4))
    table = []
    for row in rows:
        if row["special"]:
            continue
        if len(row["boxes"]) != 1 or "place" not in row or row["place"][2] != "N":
            sys.exit(f"FAIL pin {row['name']} is not one box placed north")
        layer, x1, y1, x2, y2 = row["boxes"][0]
        x, y, _ = row["place"]
        table.append(f"{row['name']} {layer} {x + x1} {y + y1} {x + x2} {y + y2}")
    if not table:
        sys.exit(f"FAIL no signal pins in {path}")
    return table


def edge_of(box, die):
    """The die edge that a pin box touches, as S, N, W or E."""
    layer, x1, y1, x2, y2 = box
    touches = [edge for edge, hit in (("W", x1 == die[0]), ("S", y1 == die[1]), ("E", x2 == die[2]),
                                      ("N", y2 == die[3])) if hit]
    if len(touches) != 1:
        sys.exit(f"FAIL pin box {box} touches {len(touches)} die edges")
    return touches[0]


def layout_lines(path):
    """Outline, macro places and every signal pin with its edge, in order along each edge."""
    die = None
    macros = []
    keepouts = []
    straps = set()
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            text = " ".join(line.split())
            if re.match(r"^SPECIALNETS \d+ ;$", text):
                section = "SPECIALNETS"
            elif text == "END SPECIALNETS":
                section = None
            if section == "SPECIALNETS":
                if text.startswith("- "):
                    net = text.split()[1]
                stripe = re.search(r"(met4|met5) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)$", text)
                if stripe:
                    layer, width, x1, y1, x2, y2 = stripe.groups()
                    along = x1 if x2 == "*" or x2 == x1 else y1
                    straps.add((layer, int(along), net, int(width)))
                continue
            if text.startswith("- PLACEMENT") and " RECT " in text:
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                keepouts.append("keepout " + " ".join(str(value) for value in values[:4]))
            elif text.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (values[0], values[1], values[2], values[3])
            elif text.startswith("- ") and " sky130_sram_" in text:
                fields = text.split()
                place = re.search(r"\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if place:
                    macros.append(f"macro {fields[1]} {fields[2]} {place.group(2)} {place.group(3)} {place.group(4)}")
    if die is None or not macros:
        sys.exit(f"FAIL {path}: die area or macros missing")
    pins = []
    for row in pin_table(path):
        name, layer, x1, y1, x2, y2 = row.split()
        box = [layer, int(x1), int(y1), int(x2), int(y2)]
        edge = edge_of(box, die)
        along = (box[1] + box[3]) if edge in "SN" else (box[2] + box[4])
        pins.append((EDGES.index(edge), along, f"pin {name} {edge} {layer} {x1} {y1} {x2} {y2}"))
    if len(keepouts) != 2:
        sys.exit(f"FAIL {path}: {len(keepouts)} placement blockages, expected the two macro groups'")
    lines = ["die " + " ".join(str(value) for value in die)]
    if not straps:
        sys.exit(f"FAIL {path}: no met4 or met5 straps")
    lines += sorted(keepouts)
    lines += sorted(macros)
    lines += [f"strap {layer} {net} {along} {width}" for layer, along, net, width in sorted(straps)]
    lines += [entry[2] for entry in sorted(pins)]
    return lines


EDGES = "SNWE"


def check_order(path, record_path):
    """Each edge must hold the recorded pins in the recorded order; coordinates may move."""
    found = [line.split() for line in layout_lines(path) if line.startswith("pin ")]
    record = [line.split() for line in open(record_path) if line.startswith("pin ")]
    if not record:
        sys.exit(f"FAIL {record_path} holds no pins")
    failed = 0
    for edge in EDGES:
        expected = [fields[1] for fields in record if fields[2] == edge]
        actual = [fields[1] for fields in found if fields[2] == edge]
        if not expected:
            sys.exit(f"FAIL the record holds no pins on edge {edge}")
        if actual == expected:
            print(f"PASS pins:{edge} {len(actual)} pins in the recorded order")
            continue
        failed += 1
        if sorted(actual) != sorted(expected):
            print(f"FAIL pins:{edge} {len(set(expected) - set(actual))} recorded pins missing, "
                  f"{len(set(actual) - set(expected))} others present")
        else:
            index = next(i for i, (a, b) in enumerate(zip(actual, expected)) if a != b)
            print(f"FAIL pins:{edge} order differs from position {index}: {actual[index]} where "
                  f"the record has {expected[index]}")
    old = {fields[1]: fields for fields in record}
    shifts = []
    for fields in found:
        if fields[1] in old:
            before = old[fields[1]]
            shifts.append(abs(int(fields[4]) - int(before[4])) + abs(int(fields[5]) - int(before[5])))
    if shifts:
        print(f"pins moved against the record: mean {sum(shifts) / len(shifts) / 1000:.1f} um, "
              f"largest {max(shifts) / 1000:.1f} um, unmoved {shifts.count(0)} of {len(shifts)}")
    print(f"{len(EDGES) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def check_layout(path, record_path):
    """Outline, keep-outs, macro places, straps and every pin box must equal the record's."""
    found = layout_lines(path)
    record = [line.rstrip("\n") for line in open(record_path) if line.strip() and not line.startswith("#")]
    kinds = {"die": "outline", "keepout": "keep-outs", "macro": "macros", "strap": "straps", "pin": "pins"}
    failed = 0
    for kind, label in kinds.items():
        expected = [line for line in record if line.split()[0] == kind]
        actual = [line for line in found if line.split()[0] == kind]
        if not expected:
            sys.exit(f"FAIL the record holds no {label}")
        if actual == expected:
            print(f"PASS {label}: {len(actual)} lines as recorded")
            continue
        failed += 1
        missing = [line for line in expected if line not in actual]
        added = [line for line in actual if line not in expected]
        print(f"FAIL {label}: {len(missing)} recorded lines not found, {len(added)} new; "
              f"first: {(missing + added)[:2]}")
    print(f"{len(kinds) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--write", help="record to write")
    parser.add_argument("--check", help="record to compare with")
    parser.add_argument("--pin-table", help="table of signal pin boxes to write, for the floorplan")
    parser.add_argument("--layout", help="readable layout record to write: outline, macros, pins by edge")
    parser.add_argument("--check-order", help="layout record whose pin edges and order the DEF must keep")
    parser.add_argument("--check-layout", help="layout record that the DEF must equal line for line")
    args = parser.parse_args()
    if args.layout:
        lines = layout_lines(args.def_file)
        with open(args.layout, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"recorded {len(lines)} lines of {args.def_file} in {args.layout}")
        return
    if args.check_order:
        check_order(args.def_file, args.check_order)
    if args.check_layout:
        check_layout(args.def_file, args.check_layout)
    if args.pin_table:
        table = pin_table(args.def_file)
        with open(args.pin_table, "w") as handle:
            handle.write("\n".join(table) + "\n")
        print(f"{len(table)} signal pins written to {args.pin_table}")
        return
    lines = sections(args.def_file)
    if args.write:
        with open(args.write, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"recorded {len(lines)} lines of {args.def_file}")
        return
    if not args.check:
        sys.exit("FAIL give --write or --check")
    record = [line.rstrip("\n") for line in open(args.check) if line.strip() and not line.startswith("#")]
    kinds = {"DIEAREA": "outline", "pin": "pins", "macro": "macros", "grid": "grid"}
    failed = 0
    for kind, label in kinds.items():
        expected = [line for line in record if line.split()[0] == kind]
        found = [line for line in lines if line.split()[0] == kind]
        if not expected:
            sys.exit(f"FAIL the record holds no {label}")
        if expected == found:
            print(f"PASS {label}: {len(found)} lines as recorded")
            continue
        failed += 1
        missing = [line for line in expected if line not in found]
        added = [line for line in found if line not in expected]
        order = "" if missing or added else ", same lines in another order"
        print(f"FAIL {label}: {len(missing)} recorded lines not found, {len(added)} new{order}; "
              f"first: {(missing + added)[:2]}")
    print(f"{len(kinds) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
