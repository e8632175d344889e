"""Tracks over the layer margins by zone and layer, from congestion_zones.rpt files."""
import argparse
import sys

LAYERS = ["met1", "met2", "met3", "met4"]


def read_margins(path):
    table = {}
    section = False
    for line in open(path):
        if line.startswith("Route with layer margins"):
            section = True
            continue
        if line.startswith("Route at"):
            section = False
        fields = line.split()
        if not section or len(fields) < 7 or fields[-6] not in LAYERS:
            continue
        zone = " ".join(fields[:-6])
        table.setdefault(zone, {})[fields[-6]] = int(fields[-2])
    if "all" not in table:
        sys.exit(f"FAIL {path}: no 'Route with layer margins' table with an 'all' row")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LABEL=congestion_zones.rpt")
    args = parser.parse_args()
    labels, tables = [], []
    for entry in args.reports:
        label, path = entry.split("=", 1)
        labels.append(label)
        tables.append(read_margins(path))
    zones = sorted({zone for table in tables for zone in table if zone != "all"}) + ["all"]
    print(".. list-table:: Tracks over the layer margins at global route, by zone (met1, met2, met3, met4: total)")
    print("   :header-rows: 1\n")
    print("   * - zone")
    for label in labels:
        print(f"     - {label}")
    for zone in zones:
        print(f"   * - {zone}")
        for table in tables:
            row = table.get(zone, {})
            values = [row.get(layer, 0) for layer in LAYERS]
            print(f"     - {', '.join(str(value) for value in values)}: {sum(values)}")


if __name__ == "__main__":
    main()
