#!/usr/bin/env python3
"""Hand-off views renamed from the signed-off top name, and the check that only names differ"""

import argparse
import os
import re
import struct
import sys

# Places of the design's name in each text view: the text before it and the text that
# must follow it. Each place must occur exactly once.
PLACES = {
    ".def": [(rb"DESIGN ", rb" ;$")],
    ".lef": [(rb"MACRO ", rb"$"), (rb"  FOREIGN ", rb" "), (rb"END ", rb"$")],
    ".lib": [(rb"library \(", rb"_"), (rb'  cell \("', rb'"\)')],
    ".v": [(rb"module ", rb"[ (]")],
    ".spef": [(rb'\*DESIGN "', rb'"$')],
    ".sdc": [(rb"current_design ", rb"$")],
}
GDS_NAMES = (0x06, 0x12)  # STRNAME, SNAME


def fail(text):
    print(f"FAIL views_names: {text}")
    sys.exit(1)


def kind_of(path):
    kind = os.path.splitext(path)[1]
    if kind != ".gds" and kind not in PLACES:
        fail(f"no renaming is known for {path}")
    return kind


# text views
def rename_text(data, kind, old, new):
    """The text with the design's name changed at its places, or a reason why not."""
    for before, after in PLACES[kind]:
        pattern = re.compile(rb"(?m)^(" + before + rb")" + re.escape(old.encode()) + rb"(?=" + after + rb")")
        count = len(pattern.findall(data))
        if count != 1:
            return None, f"'{before.decode()}{old}' occurs {count} times"
        data = pattern.sub(lambda match: match.group(1) + new.encode(), data)
    count = len(PLACES[kind])
    return data, f"{count} name{'s' if count > 1 else ''}"


# GDS
def gds_records(data):
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            break
        yield position, length, record
        position += length


def gds_structures(data):
    return [data[start + 4:start + length].rstrip(b"\0").decode()
            for start, length, record in gds_records(data) if record == 0x06]


def rename_gds(data, names):
    """The stream with its structure names and references mapped."""
    pieces = []
    last = 0
    for start, length, record in gds_records(data):
        if record not in GDS_NAMES:
            continue
        name = data[start + 4:start + length].rstrip(b"\0").decode()
        if name not in names:
            continue
        text = names[name].encode()
        if len(text) % 2:
            text += b"\0"
        pieces += [data[last:start], struct.pack(">HBB", len(text) + 4, record, data[start + 3]), text]
        last = start + length
    pieces.append(data[last:])
    return b"".join(pieces)


def kit_structures(paths):
    names = set()
    for path in paths:
        names.update(gds_structures(open(path, "rb").read()))
    if not names:
        fail("no cells read from the kit's layouts")
    return names


def gds_forward(data, old, new, kit):
    """The top cell takes the new name, and every other cell that is not the kit's the
    new name as a prefix, so that no cell of the block's own can meet another block's."""
    structures = gds_structures(data)
    if old not in structures:
        return None, f"no cell {old}"
    names = {old: new}
    names.update({name: f"{new}_{name}" for name in structures if name != old and name not in kit})
    taken = set(structures) & set(names.values())
    if taken:
        return None, f"cells {' '.join(sorted(taken))} already carry a new name"
    return names, f"top cell and {len(names) - 1} own cells"


def gds_backward(data, old, new, kit):
    """The map back from the view's names, with the faults that make it no renaming of ours."""
    structures = gds_structures(data)
    faults = []
    if new not in structures or old in structures:
        faults.append(f"the top cell is not {new} alone")
    names = {new: old}
    for name in structures:
        if name.startswith(new + "_"):
            original = name[len(new) + 1:]
            if original in kit or original == old:
                faults.append(f"cell {name} renames {original}, which is not the block's own")
            names[name] = original
        elif name != new and name not in kit:
            faults.append(f"own cell {name} does not carry the prefix {new}_")
    return names, faults


# renaming of every view in the list
def rename(arguments):
    kit = kit_structures(arguments.kit_gds)
    for view, source in read_list(arguments.list):
        data = open(source, "rb").read()
        kind = kind_of(view)
        if kind == ".gds":
            names, summary = gds_forward(data, arguments.old, arguments.new, kit)
            renamed = rename_gds(data, names) if names else None
        else:
            renamed, summary = rename_text(data, kind, arguments.old, arguments.new)
        if renamed is None:
            fail(f"{source} cannot be renamed: {summary}")
        os.makedirs(os.path.dirname(view) or ".", exist_ok=True)
        with open(view, "wb") as out:
            out.write(renamed)
        print(f"views_names: {view} from {source}, {summary} renamed")


# the check: each view renamed back must be its source byte for byte
def first_difference(view, source, kind):
    if kind == ".gds":
        for (start, length, record), (other, other_length, _) in zip(gds_records(view), gds_records(source)):
            if view[start:start + length] != source[other:other + other_length]:
                return f"GDS record type 0x{record:02x} at byte {start}"
        return f"lengths {len(view)} and {len(source)} bytes"
    for number, (line, other) in enumerate(zip(view.split(b"\n"), source.split(b"\n")), 1):
        if line != other:
            return f"line {number}: '{line.decode(errors='replace')[:80]}' against '{other.decode(errors='replace')[:80]}'"
    return "their lengths"


def check(arguments):
    kit = kit_structures(arguments.kit_gds)
    rows = read_list(arguments.list)
    failures = []
    listed = set()
    for view, source in rows:
        listed.add(os.path.normpath(view))
        if not os.path.isfile(view) or not os.path.isfile(source):
            failures.append(f"{view if not os.path.isfile(view) else source} is missing")
            continue
        data = open(view, "rb").read()
        expected = open(source, "rb").read()
        kind = kind_of(view)
        if kind == ".gds":
            names, faults = gds_backward(data, arguments.old, arguments.new, kit)
            if faults:
                failures.append(f"{view}: {'; '.join(faults[:5])}")
                continue
            back = rename_gds(data, names)
            summary = f"top cell and {len(names) - 1} own cells"
        else:
            back, summary = rename_text(data, kind, arguments.new, arguments.old)
            if back is None:
                failures.append(f"{view}: {summary}")
                continue
        if back != expected:
            failures.append(f"{view} differs from {source} beyond its names, first at "
                            f"{first_difference(back, expected, kind)}")
            continue
        print(f"views_names: {view}: {summary} renamed back, byte for byte {source}")

    # Every view of the folder must carry the new name and be in the list.
    for folder, directories, files in os.walk(arguments.views):
        directories[:] = [d for d in directories if os.path.join(folder, d) not in arguments.skip]
        for name in files:
            path = os.path.normpath(os.path.join(folder, name))
            stem = os.path.splitext(name)[0]
            if stem == arguments.old or stem.startswith(arguments.old + "_"):
                failures.append(f"{path} still carries the name {arguments.old}")
            elif os.path.splitext(name)[1] in list(PLACES) + [".gds"] and path not in listed:
                failures.append(f"{path} is a view that the list does not compare")

    for failure in failures:
        print(failure)
    if not rows:
        fail(f"no views listed in {arguments.list}")
    if failures:
        fail(f"{len(failures)} of the views of {arguments.views} differ from the signed-off files by more than "
             f"the name {arguments.new}")
    print(f"PASS views_names: {len(rows)} views differ from the signed-off files only in the name "
          f"{arguments.new} for {arguments.old}")


def read_list(path):
    rows = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            fail(f"no reading of '{line.strip()}' in {path}")
        rows.append(words)
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["rename", "check"])
parser.add_argument("--list", required=True, help="lines of VIEW SOURCE")
parser.add_argument("--old", required=True, help="the signed-off top name")
parser.add_argument("--new", required=True, help="the name of the views")
parser.add_argument("--kit-gds", nargs="+", required=True, help="the kit's layouts, whose cells keep their names")
parser.add_argument("--views", help="folder of the views, for the check")
parser.add_argument("--skip", nargs="*", default=[], help="folders of the views that hold no view")
arguments = parser.parse_args()
if arguments.action == "check" and not arguments.views:
    fail("the check needs --views")
arguments.skip = [os.path.normpath(path) for path in arguments.skip]
rename(arguments) if arguments.action == "rename" else check(arguments)
