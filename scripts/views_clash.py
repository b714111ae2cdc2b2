#!/usr/bin/env python3
"""Names that two blocks' hand-off views would share in one chip"""

import argparse
import hashlib
import os
import re
import sys

import klayout.db as db


def fail(text):
    print(f"FAIL views_clash: {text}")
    sys.exit(1)


# GDS: each cell's shapes and references, in a fixed order
def gds_cells(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
    cells = {}
    for cell in layout.each_cell():
        digest = hashlib.sha256()
        for index, info in layers:
            for shape in sorted(str(shape) for shape in cell.shapes(index).each()):
                digest.update(f"{info.layer}/{info.datatype} {shape}\n".encode())
        for line in sorted(f"{inst.cell.name} {inst.trans} {inst.na} {inst.nb} {inst.a} {inst.b}"
                           for inst in cell.each_inst()):
            digest.update(line.encode())
        cells[cell.name] = digest.hexdigest()
    if not cells:
        fail(f"no cells in {path}")
    return cells


# text views: the names that each defines, with the text that defines them
def text_names(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    kind = os.path.splitext(path)[1]
    names = {}
    if kind in (".v", ".sv"):
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names[f"module {name}"] = body
    elif kind == ".lef":
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.S | re.M):
            names[f"LEF macro {name}"] = body
    elif kind == ".lib":
        for name in re.findall(r"^library \((\S+)\)", text, re.M):
            names[f"Liberty library {name}"] = path
        for name in re.findall(r'^  cell \("?([^")]+)"?\)', text, re.M):
            names[f"Liberty cell {name}"] = path
    else:
        fail(f"no reading of names in {path}")
    if not names:
        fail(f"no names read from {path}")
    return names


def collect(paths):
    found = {}
    for path in paths:
        for name, body in text_names(path).items():
            found.setdefault(name, set()).add((hashlib.sha256(body.encode()).hexdigest(), path))
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--names", nargs=2, required=True, help="the two blocks")
parser.add_argument("--gds", nargs=2, help="the two layouts, where the views hold them")
parser.add_argument("--left", nargs="+", required=True, help="the first block's netlists, wrappers, abstract and models")
parser.add_argument("--right", nargs="+", required=True, help="the second block's")
arguments = parser.parse_args()
left_name, right_name = arguments.names
clashes = []

# cells of the two layouts
shared = []
if arguments.gds:
    left_cells, right_cells = (gds_cells(path) for path in arguments.gds)
    shared = sorted(set(left_cells) & set(right_cells))
    for name in shared:
        if left_cells[name] != right_cells[name]:
            clashes.append(f"GDS cell {name} differs between {arguments.gds[0]} and {arguments.gds[1]}")
    print(f"views_clash: GDS cells {len(left_cells)} of {left_name}, {len(right_cells)} of {right_name}, "
          f"{len(shared)} in both")

# Liberty libraries and cells and LEF macros must differ by name. A module may stand in
# both only with the same text, as the kit's wrappers do.
left, right = collect(arguments.left), collect(arguments.right)
same = 0
for name in sorted(set(left) & set(right)):
    texts = {digest for digest, _ in left[name] | right[name]}
    if name.startswith("module") and len(texts) == 1:
        same += 1
        continue
    places = sorted({path for _, path in left[name] | right[name]})
    clashes.append(f"{name} in both, {'with the same text' if len(texts) == 1 else 'with different texts'}: "
                   f"{' '.join(places)}")
print(f"views_clash: {len(left)} names of {left_name}, {len(right)} of {right_name}, "
      f"{same} modules in both with the same text")

for clash in clashes:
    print(clash)
if clashes:
    fail(f"{len(clashes)} names would clash in a chip that holds {left_name} and {right_name}")
print(f"PASS views_clash: {left_name} and {right_name} share only the kit's cells and identical modules "
      f"({len(shared)} GDS cells, {same} modules)")
