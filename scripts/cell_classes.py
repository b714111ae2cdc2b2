#!/usr/bin/env python3
"""Cells and area of two layouts by class, from their DEFs."""

import argparse
import re
import sys

CLASSES = [
    "flip-flops and latches",
    "clock gates",
    "clock tree buffers",
    "setup repair buffers",
    "slew, load and fanout buffers",
    "hold buffers and delay cells",
    "port buffers",
    "logic, drive 1",
    "logic, drive 2",
    "logic, drive 4 and up",
    "ties",
    "memories",
]
LEFT_OUT = ("fill cells", "antenna diodes")


def fail(message):
    print("FAIL cell_classes: %s" % message)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail("no cell library %s (%s)" % (path, error.strerror))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+)", body, re.M)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        fail("no cell sizes in %s" % " ".join(paths))
    return sizes


def classify(instance, master):
    if re.match(r"sg13g2_(fill|decap)_", master):
        return "fill cells"
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    if master.startswith("RM_IHPSG13"):
        return "memories"
    if re.match(r"sg13g2_(s?dfr|dfr|dll|dlh|sdfbb|dfrbp)", master):
        return "flip-flops and latches"
    if re.match(r"sg13g2_s?lgcp", master):
        return "clock gates"
    if re.match(r"sg13g2_tie(hi|lo)", master):
        return "ties"
    if re.match(r"(clkbuf_|clk_root|pclk_root|memory_clock)", instance):
        return "clock tree buffers"
    if re.match(r"(rebuffer|split)", instance):
        return "setup repair buffers"
    if re.match(r"(load_slew|max_cap|fanout|max_length|wire)", instance):
        return "slew, load and fanout buffers"
    if re.match(r"(input|output)\d", instance):
        return "port buffers"
    if re.match(r"hold", instance) or master.startswith("sg13g2_dlygate"):
        return "hold buffers and delay cells"
    drive = re.search(r"_(\d+)$", master)
    if not drive:
        fail("no drive strength in cell %s (%s)" % (master, instance))
    strength = int(drive.group(1))
    if strength == 1:
        return "logic, drive 1"
    if strength == 2:
        return "logic, drive 2"
    return "logic, drive 4 and up"


def read_layout(path, sizes):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("no layout %s (%s)" % (path, error.strerror))
    counts = {name: [0, 0.0] for name in CLASSES + list(LEFT_OUT)}
    declared = None
    seen = 0
    inside = False
    for number, line in enumerate(lines, 1):
        if line.startswith("COMPONENTS "):
            declared = int(line.split()[1])
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            inside = False
            continue
        if not inside or not line.lstrip().startswith("- "):
            continue
        fields = line.split()
        if len(fields) < 3:
            fail("%s line %d: no cell in '%s'" % (path, number, line.strip()))
        instance, master = fields[1], fields[2]
        if master not in sizes:
            fail("%s line %d: cell %s of %s is in no library" % (path, number, master, instance))
        row = counts[classify(instance, master)]
        row[0] += 1
        row[1] += sizes[master]
        seen += 1
    if declared is None:
        fail("%s holds no COMPONENTS section" % path)
    if seen != declared:
        fail("%s declares %d components and lists %d" % (path, declared, seen))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reference", required=True, help="DEF of the earlier layout")
    parser.add_argument("--reference-name", required=True)
    parser.add_argument("--layout", required=True, help="DEF of the new layout")
    parser.add_argument("--layout-name", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    before = read_layout(options.reference, sizes)
    after = read_layout(options.layout, sizes)

    headers = ["class", options.reference_name + " cells", "um2", options.layout_name + " cells", "um2",
               "added cells", "added um2"]
    rows = []
    totals = [0, 0.0, 0, 0.0]
    for name in CLASSES:
        old, new = before[name], after[name]
        rows.append([name, "%d" % old[0], "%.0f" % old[1], "%d" % new[0], "%.0f" % new[1],
                     "%+d" % (new[0] - old[0]), "%+.0f" % (new[1] - old[1])])
        totals = [totals[0] + old[0], totals[1] + old[1], totals[2] + new[0], totals[3] + new[1]]
    rows.append(["placed cells", "%d" % totals[0], "%.0f" % totals[1], "%d" % totals[2], "%.0f" % totals[3],
                 "%+d" % (totals[2] - totals[0]), "%+.0f" % (totals[3] - totals[1])])
    widths = [max(len(headers[i]), max(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(headers[i].ljust(widths[i]) if i == 0 else headers[i].rjust(widths[i])
                             for i in range(len(headers))), rule]
    for row in rows:
        lines.append("  ".join(row[i].ljust(widths[i]) if i == 0 else row[i].rjust(widths[i])
                               for i in range(len(row))))
    lines.append(rule)
    left_out = ", ".join("%s %d and %d" % (name, before[name][0], after[name][0]) for name in LEFT_OUT)
    text = "\n".join(lines) + "\n\nLeft out: %s.\n" % left_out
    with open(options.output, "w") as out:
        out.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
