#!/usr/bin/env python3
# Picture of release 1.2's ECO on release 1.1's layout, in KLayout: release 1.1's cells in
# grey, the cells that the ECO added in red with a marker round each, and the wiring of the
# nets that it edited in blue. Fill and tap cells are left out.
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import swap_def  # noqa: E402
from placement_units import read_def, read_lef  # noqa: E402
from placement_picture import add_layer, write  # noqa: E402

FILLER = re.compile(r"sg13g2_(fill|decap|tap)")
SEGMENT = re.compile(r"^(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="release 1.1's final DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    parser.add_argument("--edited", required=True, help="list of the nets that the ECO edited")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    options = parser.parse_args()

    masters = read_lef(options.lef)
    _, before, _, _ = read_def(options.start)
    die, components, _, _ = read_def(options.def_file)
    edited = {line.strip().replace("\\", "") for line in open(options.edited) if line.strip()}
    if not edited:
        sys.exit(f"FAIL eco_picture: {options.edited} lists no net")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    old_layer = layout.layer(1, 0)
    new_layer = layout.layer(2, 0)
    marker_layer = layout.layer(3, 0)
    wire_layer = layout.layer(4, 0)
    outline = layout.layer(100, 0)
    lettering = layout.layer(101, 0)

    old_cells = new_cells = 0
    for name, (master_name, x, y, orient) in components.items():
        if master_name not in masters:
            sys.exit(f"FAIL eco_picture: no LEF macro {master_name} for {name}")
        width, height = masters[master_name]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        if masters[master_name]["block"]:
            top.shapes(outline).insert(db.DBox(x, y, x + width, y + height))
            continue
        if FILLER.match(master_name):
            continue
        if name in before:
            top.shapes(old_layer).insert(db.DBox(x, y, x + width, y + height))
            old_cells += 1
        else:
            top.shapes(new_layer).insert(db.DBox(x, y, x + width, y + height))
            top.shapes(marker_layer).insert(db.DBox(x - 6, y - 6, x + width + 6, y + height + 6))
            new_cells += 1
    top.shapes(outline).insert(db.DBox(*die))

    lines = swap_def.read(options.def_file)
    dbu = 1000.0
    segments = 0
    found = set()
    for name, entry in swap_def.nets(lines).items():
        plain = name.replace("\\", "")
        if plain not in edited:
            continue
        found.add(plain)
        for element in swap_def.wiring(entry):
            match = SEGMENT.match(element)
            if not match:
                continue
            x1, y1, x2, y2 = (float(match.group(k)) / dbu for k in (2, 3, 4, 5))
            top.shapes(wire_layer).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], 1.5))
            segments += 1
    missing = sorted(edited - found)
    if missing:
        sys.exit(f"FAIL eco_picture: {len(missing)} edited nets not in {options.def_file}, first {missing[0]}")
    if new_cells == 0:
        sys.exit(f"FAIL eco_picture: {options.def_file} has no cell that {options.start} lacks")

    pitch_y = 48.0
    legend = [(old_layer, f"release 1.1 cells  {old_cells}"), (new_layer, f"cells the ECO added  {new_cells}"),
              (wire_layer, f"wiring of the {len(edited)} nets the ECO edited")]
    for index, (layer, text) in enumerate(legend):
        y = die[1] - 70.0 - index * pitch_y
        top.shapes(layer).insert(db.DBox(die[0], y - 15, die[0] + 30, y + 15))
        write(top, lettering, text, die[0] + 45, y, db.HAlign.HAlignLeft)
    write(top, lettering, f"{options.def_file} against {options.start}, from scripts/eco_picture.py",
          die[0], die[3] + 40, db.HAlign.HAlignLeft)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    add_layer(view, old_layer, layout, "#d0d0d0", "#d0d0d0", 0, 1)
    add_layer(view, wire_layer, layout, "#1f4fd0", "#1f4fd0", 0, 1)
    add_layer(view, new_layer, layout, "#e00000", "#e00000", 0, 1)
    add_layer(view, marker_layer, layout, "#e00000", None, 1, 2)
    add_layer(view, outline, layout, "#000000", None, 1, 2)
    add_layer(view, lettering, layout, "#ffffff", None, 1, 1)

    frame = db.DBox(die[0] - 20, die[1] - 70 - 3 * pitch_y, die[2] + 20, die[3] + 80)
    height = int(round(options.width * frame.height() / frame.width()))
    view.save_image_with_options(options.png, options.width, height, 0, 1, 0.5, frame, False)
    print(f"cells {old_cells} kept, {new_cells} added; {segments} wire segments of {len(edited)} edited nets; "
          f"picture {options.png} {options.width}x{height}")


if __name__ == "__main__":
    main()
