#!/usr/bin/env python3
"""Memory input slews at slow against the memory's Liberty limits, worst first."""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL memory_pin_slew: {message}")
    sys.exit(1)


def liberty_limits(path):
    """max_transition of each pin and bus of the one cell in a memory's Liberty file."""
    text = open(path).read()
    default = re.search(r"default_max_transition\s*:\s*([0-9.]+)", text)
    if not default:
        fail(f"{path} has no default_max_transition")
    limits = {}
    stack = []
    for token in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|max_transition\s*:\s*\"?([0-9.]+)\"?", text):
        if token.group(0) == "}":
            if not stack:
                fail(f"{path} closes more groups than it opens")
            stack.pop()
        elif token.group(1):
            stack.append((token.group(1), token.group(2).strip().strip('"')))
        else:
            owners = [name for kind, name in stack if kind in ("pin", "bus")]
            if owners:
                limits[owners[-1]] = float(token.group(3))
    if stack:
        fail(f"{path} leaves {len(stack)} groups open")
    return float(default.group(1)), limits


def pin_limit(pin, default, limits):
    name = pin.rsplit("/", 1)[-1]
    if name in limits:
        return limits[name]
    base = re.sub(r"\[\d+\]$", "", name)
    return limits.get(base, default)


def read_slews(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["pin", "slew_ns"]:
            fail(f"{path} does not start with the pin and slew columns")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            try:
                slew = float(fields[1])
            except ValueError:
                fail(f"{path} line {number}: slew '{fields[1]}' is no number")
            rows[fields[0]] = (slew, fields[2], fields[3], float(fields[4]))
    if not rows:
        fail(f"{path} holds no pin")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--slews", required=True, action="append", help="NAME=TABLE, the first one ranks")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    default, limits = liberty_limits(args.liberty)
    runs = []
    for item in args.slews:
        name, _, path = item.partition("=")
        if not path:
            fail(f"--slews {item} is not NAME=TABLE")
        runs.append((name, read_slews(path)))
    first = runs[0][1]
    for name, rows in runs[1:]:
        if set(rows) != set(first):
            fail(f"{name} and {runs[0][0]} list different pins")

    ranked = sorted(first, key=lambda pin: (pin_limit(pin, default, limits) - first[pin][0], pin))
    over = [pin for pin in ranked if first[pin][0] > pin_limit(pin, default, limits)]
    lines = []
    heading = ["pin", "limit"] + [f"{name} slew" for name, _ in runs] + ["driver cell", "driver distance um"]
    lines.append("\t".join(heading))
    for pin in ranked[: args.worst]:
        slew, driver, cell, distance = first[pin]
        row = [pin, f"{pin_limit(pin, default, limits):.4f}"]
        row += [f"{rows[pin][0]:.4f}" for _, rows in runs]
        row += [cell, f"{distance:.1f}"]
        lines.append("\t".join(row))
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for name, rows in runs:
        worst = max(rows[pin][0] / pin_limit(pin, default, limits) for pin in rows)
        count = sum(rows[pin][0] > pin_limit(pin, default, limits) for pin in rows)
        print(f"memory_pin_slew: {name}: {len(rows)} pins, {count} over their limit, worst at {worst:.1%} of it")
    print(f"memory_pin_slew: {len(over)} pins over their limit on {runs[0][0]}")


if __name__ == "__main__":
    main()
