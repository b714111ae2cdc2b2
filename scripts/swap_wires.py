#!/usr/bin/env python3
# Compares the wiring of every net of the ECO's layout with release 1.1's, net by net
import argparse
import sys

import swap_def

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="release 1.1's final DEF")
parser.add_argument("--layout", required=True, help="the ECO's final DEF")
parser.add_argument("--edited", required=True, help="the nets that the ECO's scripts edited")
parser.add_argument("--changed", required=True, help="written: the nets whose wiring changed")
args = parser.parse_args()

start = swap_def.nets(swap_def.read(args.start))
layout = swap_def.nets(swap_def.read(args.layout))
edited = {name for name in open(args.edited).read().split() if name}

changed = sorted(name for name in layout if name not in start or swap_def.wiring(start[name]) != swap_def.wiring(layout[name]))
removed = sorted(name for name in start if name not in layout)
with open(args.changed, "w") as stream:
    stream.write("".join(f"{name}\n" for name in changed + removed))

untouched = [name for name in changed + removed if name not in edited]
unchanged = sorted(name for name in edited if name in layout and name in start and name not in changed)
kept = sum(1 for name in start if name in layout and name not in changed)
print(f"swap_wires: {len(start)} nets in {args.start}, {len(layout)} in {args.layout}")
print(f"swap_wires: {kept} nets keep their wiring exactly, {len(changed)} changed or new, {len(removed)} removed")
print(f"swap_wires: {len(edited)} nets edited, {len(unchanged)} of them with their wiring unchanged")
for name in unchanged[:20]:
    print(f"  edited, same wiring: {name}")
for name in untouched[:20]:
    print(f"  not edited, wiring changed: {name}")
if untouched:
    print(f"FAIL swap_wires: {len(untouched)} nets that the ECO did not edit have other wiring")
    sys.exit(1)
print("PASS swap_wires: every net that the ECO did not edit keeps its wiring")
