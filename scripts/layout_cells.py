"""Cells of a placed DEF with their masters' sizes and classes from LEF."""
import re
from dataclasses import dataclass


@dataclass
class Master:
    name: str
    kind: str  # LEF class, such as CORE, CORE SPACER, CORE WELLTAP, BLOCK
    width: float
    height: float


@dataclass
class Cell:
    name: str
    master: str
    x: float  # lower left, um
    y: float
    width: float
    height: float
    kind: str
    status: str

    @property
    def centre(self):
        return self.x + self.width / 2, self.y + self.height / 2


@dataclass
class Layout:
    die: tuple
    cells: list
    blockages: list  # (x0, y0, x1, y1, kind)
    pins: list  # (name, x, y)


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = Master(name, "", 0.0, 0.0)
            elif name and words[0] == "CLASS" and not masters[name].kind:
                masters[name].kind = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                masters[name].width = float(words[1])
                masters[name].height = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# ROTATIONS
# A rotated cell swaps its width and height.
TURNED = {"E", "W", "FE", "FW"}

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
RECT = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path, masters):
    units = None
    die = None
    cells = []
    blockages = []
    pins = []
    section = None
    pending = ""
    pin_name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif words[0] in ("COMPONENTS", "BLOCKAGES", "PINS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS":
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            entry, pending = pending, ""
            match = COMPONENT.match(entry)
            if not match:
                raise ValueError(f"unparsed component in {path}: {entry.strip()[:80]}")
            name, master_name, rest = match.groups()
            if master_name not in masters:
                raise ValueError(f"no LEF master {master_name} for {name}")
            master = masters[master_name]
            placement = PLACEMENT.search(rest)
            if not placement:
                raise ValueError(f"unplaced component {name}")
            status, x, y, orient = placement.groups()
            width, height = master.width, master.height
            if orient in TURNED:
                width, height = height, width
            cells.append(Cell(name.replace("\\", ""), master_name, float(x) / units, float(y) / units,
                              width, height, master.kind, status))
        elif section == "BLOCKAGES":
            rect = RECT.search(line)
            if rect:
                box = tuple(float(value) / units for value in rect.groups())
                blockages.append(box + ("soft" if "SOFT" in line else "hard",))
        elif section == "PINS":
            if words[0] == "-":
                pin_name = words[1].replace("\\", "")
            placement = PLACEMENT.search(line)
            if placement and pin_name:
                pins.append((pin_name, float(placement.group(2)) / units, float(placement.group(3)) / units))
                pin_name = None
    if units is None or die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    return Layout(die, cells, blockages, pins)


# CELL GROUPS
# Physical cells carry no logic: fill, decap, taps, diodes and the macros.
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode|lpflow_decapkapwr)_\d+$")


def is_logic(cell, spare_prefix="spare_"):
    return (cell.kind.startswith("CORE") and cell.kind in ("CORE", "CORE TIEHIGH", "CORE TIELOW")
            and not PHYSICAL.search(cell.master) and not cell.name.startswith(spare_prefix))
