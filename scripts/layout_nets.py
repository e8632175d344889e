"""Connections of a routed DEF: each cell's master, each net's pins and each port's net."""
import re

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_connections(path, places=None):
    masters = {}
    units = 1000.0
    nets = {}
    section = None
    current = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            masters[unescape(words[1])] = words[2]
            if places is not None and "(" in words:
                start = words.index("(")
                places[unescape(words[1])] = (float(words[start + 1]) / units, float(words[start + 2]) / units)
        elif section == "NETS":
            if words[0] == "-":
                current = unescape(words[1])
                nets[current] = []
                statement = line[line.index(words[1]) + len(words[1]):]
            elif current is not None:
                statement = line
            else:
                continue
            head = statement.split("+")[0]
            for instance, pin in CONNECTION.findall(head):
                nets[current].append((unescape(instance), pin))
            if "+" in statement or ";" in statement:
                current = None
    if not masters or not nets:
        raise ValueError(f"{path} has no components or no nets")
    return masters, nets
