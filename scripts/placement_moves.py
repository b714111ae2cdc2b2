#!/usr/bin/env python3
"""Register groups that move between two placements of one netlist, farthest first."""

import argparse
import re
import statistics
import sys


def fail(message):
    print(f"FAIL placement_moves: {message}")
    sys.exit(1)


def read_units(path):
    cells = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or line.startswith("instance\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path} line {number} has {len(fields)} fields, not 5")
            cells[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    if not cells:
        fail(f"{path} holds no cell")
    return cells


def group_of(name):
    """A register's group: its name without bit and generate indices."""
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\\?\[\d+\\?\]", "[]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--minimum", type=int, default=8, help="smallest group listed")
    parser.add_argument("--worst", type=int, default=30)
    args = parser.parse_args()

    before = read_units(args.before)
    after = read_units(args.after)
    moves = {}
    registers = 0
    for name, (unit, x, y) in before.items():
        if "$_" not in name or name not in after:
            continue
        registers += 1
        _, new_x, new_y = after[name]
        moves.setdefault(group_of(name), []).append((abs(new_x - x) + abs(new_y - y), unit))
    if registers == 0:
        fail("no register is in both placements")
    rows = []
    for group, items in moves.items():
        if len(items) < args.minimum:
            continue
        distances = [distance for distance, _ in items]
        rows.append((statistics.median(distances), max(distances), len(items), items[0][1], group))
    rows.sort(reverse=True)
    print("median_um\tmax_um\tregisters\tunit\tgroup")
    for median, largest, count, unit, group in rows[: args.worst]:
        print(f"{median:.1f}\t{largest:.1f}\t{count}\t{unit}\t{group}")
    everything = [distance for items in moves.values() for distance, _ in items]
    print(f"placement_moves: {registers} registers in both, median move {statistics.median(everything):.1f} um, "
          f"{sum(distance > 100 for distance in everything)} moved over 100 um")


if __name__ == "__main__":
    main()
