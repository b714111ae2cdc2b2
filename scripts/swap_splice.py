#!/usr/bin/env python3
# Splices the wiring of the edited nets, routed in a scratch session, into the edited layout
import argparse
import sys

import swap_def

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="DEF of the edited layout, old wiring on held nets")
parser.add_argument("--routed", required=True, help="DEF of the scratch session, wiring of the edited nets")
parser.add_argument("--nets", required=True, help="list of the edited nets")
parser.add_argument("--output", required=True)
args = parser.parse_args()

layout = swap_def.read(args.layout)
routed = swap_def.read(args.routed)
edited = [name for name in open(args.nets).read().split() if name]
layout_nets = swap_def.nets(layout)
routed_nets = swap_def.nets(routed)

# The scratch session must have added no cells and no vias, and changed no connection.
failures = []
for name in ("COMPONENTS", "VIAS"):
    first, last = swap_def.section(layout, name)
    other_first, other_last = swap_def.section(routed, name)
    if name == "COMPONENTS":
        ours = {line.split()[1] for line in layout[first + 1:last] if line.strip().startswith("- ")}
        theirs = {line.split()[1] for line in routed[other_first + 1:other_last] if line.strip().startswith("- ")}
    else:
        ours = layout[first:last]
        theirs = routed[other_first:other_last]
    if ours != theirs:
        failures.append(f"the scratch session's {name} differ from the layout's")
if set(layout_nets) != set(routed_nets):
    failures.append(f"{len(set(layout_nets) ^ set(routed_nets))} nets are in one DEF only")
for name in edited:
    if name not in layout_nets or name not in routed_nets:
        failures.append(f"edited net {name} is missing")
        continue
    if swap_def.pins(layout_nets[name]) != swap_def.pins(routed_nets[name]):
        failures.append(f"edited net {name} has other pins in the scratch session")
    if not swap_def.wiring(routed_nets[name]):
        failures.append(f"edited net {name} was not routed")
if failures:
    for failure in failures[:20]:
        print(f"FAIL swap_splice: {failure}")
    sys.exit(1)

start, end = swap_def.section(layout, "NETS")
spliced = set(edited)
body = []
for name, entry in layout_nets.items():
    body.extend(routed_nets[name] if name in spliced else entry)
with open(args.output, "w") as stream:
    stream.write("\n".join(layout[:start + 1] + body + layout[end:]))
print(f"swap_splice: {len(spliced)} nets from {args.routed}, {len(layout_nets) - len(spliced)} kept from {args.layout}")
