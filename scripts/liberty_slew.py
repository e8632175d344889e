"""Input capacitance and output slew of Liberty cells, from their NLDM tables."""
import bisect
import re

NUMBERS = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def read_slews(path, wanted):
    cells = {}
    cell = pin = table = None
    depth = pin_depth = table_depth = 0
    text = ""
    for line in open(path):
        stripped = line.split("/*")[0].strip()
        group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
        if group:
            kind, name = group.groups()
            if kind == "cell":
                cell = cells.setdefault(name, {"caps": {}, "slews": {}}) if name in wanted else None
            elif cell is not None and kind == "pin" and pin is None:
                pin, pin_depth = name, depth + 1
            elif cell is not None and pin and kind in ("rise_transition", "fall_transition"):
                table, table_depth, text = cell["slews"].setdefault(pin, []), depth + 1, ""
        elif cell is not None and pin and table is None:
            attribute = re.match(r"capacitance\s*:\s*([\d.]+)", stripped)
            if attribute and depth == pin_depth:
                cell["caps"][pin] = float(attribute.group(1))
        if table is not None:
            text += stripped
        depth += stripped.count("{") - stripped.count("}")
        if table is not None and depth < table_depth:
            rows = {}
            for key in ("index_1", "index_2", "values"):
                found = re.search(key + r"\s*\(([^)]*)\)", text)
                if not found:
                    raise ValueError(f"a transition table of {pin} has no {key}")
                rows[key] = [float(value) for value in NUMBERS.findall(found.group(1))]
            table.append(rows)
            table = None
        if pin is not None and depth < pin_depth:
            pin = None
    missing = set(wanted) - set(cells)
    if missing:
        raise ValueError(f"no Liberty cell {sorted(missing)[0]} in {path}")
    return cells


def interpolate(axis, value):
    index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return index - 1, (value - low) / (high - low)


def table_value(rows, slew, load):
    first, second, values = rows["index_1"], rows["index_2"], rows["values"]
    i, u = interpolate(first, slew)
    j, v = interpolate(second, load)
    width = len(second)

    def at(row, column):
        return values[row * width + column]

    return ((1 - u) * (1 - v) * at(i, j) + u * (1 - v) * at(i + 1, j)
            + (1 - u) * v * at(i, j + 1) + u * v * at(i + 1, j + 1))


def output_slew(cell, pin, slew, load):
    tables = cell["slews"].get(pin)
    if not tables:
        raise ValueError(f"no transition table on output {pin}")
    return max(table_value(rows, slew, load) for rows in tables)
