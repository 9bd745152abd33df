#!/usr/bin/env python3
"""Spares that a metal-only change used, by type and by cluster

Reads the metal stage's report (eco_metal.txt) and tabulates every patch cell
and new register by the spare that it took."""

import argparse
import re
import sys

PLACED = re.compile(r"^(cell|register) (\S+) \((\S+)\) on (spare_([fl])(\d+)_\S+), ([0-9.]+) um from its target")
TOTAL = re.compile(r"^(\d+) spares used, farthest ([0-9.]+) um from its target")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="eco_metal.txt of the metal stage")
    args = parser.parse_args()
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"eco_spares_used: FAIL cannot read {args.report} ({error})")
        return 1
    placed = []
    total = None
    for line in lines:
        found = PLACED.match(line)
        if found:
            placed.append(found.groups())
        elif line.startswith(("cell ", "register ")) and " on spare_" in line:
            print(f"eco_spares_used: FAIL cannot read the line: {line}")
            return 1
        found = TOTAL.match(line)
        if found:
            total = (int(found.group(1)), float(found.group(2)))
    if total is None or not placed:
        print(f"eco_spares_used: FAIL {args.report} names no spare or has no total line")
        return 1
    if total[0] != len(placed):
        print(f"eco_spares_used: FAIL the report lists {len(placed)} spares and totals {total[0]}")
        return 1

    by_type = {}
    by_cluster = {}
    farthest = max(placed, key=lambda item: float(item[6]))
    for kind, name, cell_type, spare, cluster_kind, cluster, distance in placed:
        by_type[cell_type] = by_type.get(cell_type, 0) + 1
        key = f"{'full' if cluster_kind == 'f' else 'logic'} {int(cluster)}"
        by_cluster[key] = by_cluster.get(key, 0) + 1
    print(f"{len(placed)} spares: {sum(1 for item in placed if item[0] == 'register')} flops, "
          f"{sum(1 for item in placed if item[0] == 'cell')} gates, in {len(by_cluster)} clusters")
    print(f"farthest {farthest[6]} um from its target: {farthest[0]} {farthest[1]} on {farthest[3]}")
    print("by type:")
    for cell_type, count in sorted(by_type.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {cell_type:24s} {count}")
    print("by cluster:")
    for cluster, count in sorted(by_cluster.items(), key=lambda item: (item[0].split()[0], int(item[0].split()[1]))):
        print(f"  {cluster:10s} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
