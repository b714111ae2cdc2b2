#!/usr/bin/env python3
"""Pin and supply strap tables of a block for the integration notes, from its DEF or its abstract"""

import argparse
import re
import sys
from collections import defaultdict

EDGE_ORDER = ["west", "east", "south", "north"]
CLUSTER_GAP_FACTOR = 10
CLUSTER_GAP_UM = 50.0
ALONG = {"west": "y", "east": "y", "south": "x", "north": "x"}
LOW_END = {"west": "south", "east": "south", "south": "west", "north": "west"}
HIGH_END = {"west": "north", "east": "north", "south": "east", "north": "east"}


def fail(text):
    print(f"FAIL pin_table: {text}")
    sys.exit(1)


def turn(orientation, x, y):
    """A point of a pin shape turned by the pin's DEF orientation."""
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orientation not in turns:
        fail(f"unknown orientation {orientation}")
    return turns[orientation]


def read_def(path):
    """Die area and the shapes of every pin, in microns."""
    units = None
    die = None
    expected = None
    entries = []
    inside = False
    try:
        with open(path) as layout:
            for line in layout:
                if inside:
                    if line.startswith("END PINS"):
                        break
                    entries.append(line)
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("PINS "):
                    expected = int(line.split()[1])
                    inside = True
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if units is None or die is None or len(die) != 4:
        fail(f"no units or die area read from {path}")
    if expected is None:
        fail(f"no PINS section in {path}")
    if die[0] != 0 or die[1] != 0:
        fail(f"the die of {path} does not start at the origin: {die}")

    pins = []
    for entry in "".join(entries).split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not head:
            fail(f"no reading of pin entry '{entry.strip()[:60]}'")
        name, rest = head.group(1), head.group(3)
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        shapes = []
        for port in re.split(r"\+ PORT", rest)[1:] or [rest]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            boxes = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not boxes:
                fail(f"pin {name} has a port without a place or a shape")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *corners in boxes:
                xl, yl, xh, yh = (int(value) for value in corners)
                points = [turn(place.group(3), xl, yl), turn(place.group(3), xh, yh)]
                xs = sorted(x + point[0] for point in points)
                ys = sorted(y + point[1] for point in points)
                shapes.append((layer, xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
        pins.append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    if len(pins) != expected:
        fail(f"{path} announces {expected} pins and holds {len(pins)}")
    return die[2] / units, die[3] / units, pins


def read_lef(path):
    """Size and the shapes of every pin of the one macro in an abstract, in microns."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M)
    if len(macros) != 1 or not size:
        fail(f"{path} holds {len(macros)} macros, where one with a size was expected")
    origin = re.search(r"^  ORIGIN (\S+) (\S+) ;$", text, re.M)
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        fail(f"the abstract {path} does not start at the origin")

    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        direction = re.search(r"^    DIRECTION (\w+) ;$", body, re.M)
        use = re.search(r"^    USE (\w+) ;$", body, re.M)
        shapes = []
        for port in re.findall(r"^    PORT\n(.*?)^    END$", body, re.S | re.M):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer and len(words) == 6:
                    xl, yl, xh, yh = (float(value) for value in words[1:5])
                    shapes.append((layer, xl, yl, xh, yh))
                else:
                    fail(f"no reading of '{line.strip()}' in pin {name} of {path}")
        if not shapes:
            fail(f"pin {name} of {path} has no shape")
        pins.append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    if not pins:
        fail(f"no pins read from {path}")
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(pin, width, height):
    """The die edge that a signal pin touches."""
    edges = set()
    for _, xl, yl, xh, yh in pin["shapes"]:
        edges |= {edge for edge, touches in (("west", xl <= 0), ("east", xh >= width),
                                             ("south", yl <= 0), ("north", yh >= height)) if touches}
    if not edges:
        fail(f"pin {pin['name']} lies on no edge of the die")
    if len(edges) > 1:
        fail(f"pin {pin['name']} touches the {' and '.join(sorted(edges))} edges")
    return edges.pop()


def bit_ranges(bits):
    """Bits as ranges, highest first: [7:4], [1:0]."""
    ranges = []
    for bit in sorted(bits, reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{high}]" for high, low in ranges)


def signal_rows(width, height, pins):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if len(layers) != 1:
            fail(f"pin {pin['name']} has shapes on {len(layers)} layers")
        edge = edge_of(pin, width, height)
        bus = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
        _, xl, yl, xh, yh = pin["shapes"][0]
        position = (xl + xh) / 2 if ALONG[edge] == "x" else (yl + yh) / 2
        size = (xh - xl, yh - yl) if ALONG[edge] == "x" else (yh - yl, xh - xl)
        groups[(base, edge, layers.pop(), pin["direction"])].append((bit, position, size))

    rows = []
    sizes = defaultdict(set)
    for (base, edge, layer, direction), members in groups.items():
        for _, _, size in members:
            sizes[layer].add(tuple(round(value, 3) for value in size))
        for cluster in clusters(members):
            rows.append(signal_row(base, edge, layer, direction, cluster))
    rows.sort()
    return rows, sizes


def clusters(members):
    """A bus split where a gap between neighbouring pins is far above the usual one."""
    members = sorted(members, key=lambda member: member[1])
    gaps = [b[1] - a[1] for a, b in zip(members, members[1:])]
    if not gaps:
        return [members]
    usual = sorted(gaps)[len(gaps) // 2]
    limit = max(CLUSTER_GAP_FACTOR * usual, CLUSTER_GAP_UM)
    groups = [[members[0]]]
    for gap, member in zip(gaps, members[1:]):
        if gap > limit:
            groups.append([])
        groups[-1].append(member)
    return groups


def signal_row(base, edge, layer, direction, members):
    positions = [position for _, position, _ in members]
    bits = [bit for bit, _, _ in members]
    if None in bits:
        if len(members) != 1:
            fail(f"{len(members)} pins named {base} on the {edge} edge")
        return (EDGE_ORDER.index(edge), positions[0], f"``{base}``", direction, edge, layer, 1,
                positions[0], None, "")

    by_bit = [position for _, position in sorted(zip(bits, positions))]
    if len(members) == 1:
        order = ""
    elif all(b > a for a, b in zip(by_bit, by_bit[1:])):
        order = f"{LOW_END[edge]} end"
    elif all(b < a for a, b in zip(by_bit, by_bit[1:])):
        order = f"{HIGH_END[edge]} end"
    else:
        order = "mixed"
    end = max(positions) if len(members) > 1 else None
    return (EDGE_ORDER.index(edge), min(positions), f"``{base}{bit_ranges(bits)}``", direction, edge, layer,
            len(members), min(positions), end, order)


def supply_rows(height, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        boxes = sorted(set(pin["shapes"]))
        # Drop the pin-access shapes that lie within a strap.
        straps = [box for box in boxes if not any(
            other != box and other[0] == box[0] and other[1] <= box[1] and other[2] <= box[2]
            and other[3] >= box[3] and other[4] >= box[4] for other in boxes)]
        if not straps:
            fail(f"supply pin {pin['name']} has no shapes")
        by_layer = defaultdict(list)
        for layer, xl, yl, xh, yh in straps:
            if yh - yl <= xh - xl:
                fail(f"supply pin {pin['name']} has a shape on {layer} that does not run north-south")
            by_layer[layer].append((xl, yl, xh, yh))
        for layer, boxes in sorted(by_layer.items()):
            full = sorted(box for box in boxes if box[1] <= 0 and box[3] >= height)
            short = sorted(box for box in boxes if box not in full)
            if full:
                centres = [(box[0] + box[2]) / 2 for box in full]
                widths = sorted({round(box[2] - box[0], 3) for box in full})
                steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
                pitch = "" if not steps else f"{steps[0]:.2f}" if len(steps) == 1 else \
                    f"{steps[0]:.2f} to {steps[-1]:.2f}"
                rows.append((pin["name"], layer, f"{len(full)}, full height",
                             ", ".join(f"{width:.2f}" for width in widths), pitch,
                             f"{centres[0]:.2f} to {centres[-1]:.2f}", f"0 to {height:.2f}"))
            for xl, yl, xh, yh in short:
                rows.append((pin["name"], layer, "1", f"{xh - xl:.2f}", "", f"{(xl + xh) / 2:.2f}",
                             f"{yl:.2f} to {yh:.2f}"))
    if not rows:
        fail("no supply pin")
    return rows


def position_rows(width, height, pins):
    """Every signal pin's centre along its edge, in the order of the signal table."""
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin, width, height)
        _, xl, yl, xh, yh = pin["shapes"][0]
        position = (xl + xh) / 2 if ALONG[edge] == "x" else (yl + yh) / 2
        rows.append((EDGE_ORDER.index(edge), position, pin["name"], edge, pin["shapes"][0][0]))
    return [[f"``{name}``", edge, layer, f"{position:.3f}"] for _, position, name, edge, layer in sorted(rows)]


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--def", dest="layout")
source.add_argument("--lef", dest="abstract")
parser.add_argument("--output", required=True)
parser.add_argument("--positions", action="store_true", help="also list every signal pin's centre")
arguments = parser.parse_args()

if arguments.layout:
    width, height, pins = read_def(arguments.layout)
else:
    width, height, pins = read_lef(arguments.abstract)
signals, sizes = signal_rows(width, height, pins)
supplies = supply_rows(height, pins)

# signal pins and their shapes
lines = [f".. Generated by scripts/pin_table.py from {arguments.layout or arguments.abstract}", ""]
lines += list_table(
    "Signal pins",
    ["Pins", "Direction", "Edge", "Layer", "Count", "From (um)", "To (um)", "Bit 0 at"],
    [[label, direction, edge, layer, f"{count}", f"{start:.2f}", "" if end is None else f"{end:.2f}", order]
     for _, _, label, direction, edge, layer, count, start, end, order in signals])
shapes = defaultdict(list)
for layer in sorted(sizes):
    for size in sorted(sizes[layer]):
        shapes[size].append(layer)
lines += [f"Positions are pin centres, in um from the south-west corner of the die "
          f"({width:.2f} x {height:.2f} um)."]
lines += [f"Each {' and '.join(layers)} pin is {along:.2f} um wide along its edge and {depth:.2f} um deep."
          for (along, depth), layers in shapes.items()]
lines += [""]

# supply straps
lines += list_table(
    "Supply pins",
    ["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centre x (um)", "Extent y (um)"],
    [list(row) for row in supplies])

# every signal pin
# A bus row gives only the ends of its span, so a pin moved within it shows only here.
if arguments.positions:
    lines += [".. csv-table:: Every signal pin", '   :header: "Pin", "Edge", "Layer", "Centre (um)"', ""]
    lines += ["   " + ", ".join(row) for row in position_rows(width, height, pins)]
    lines += [""]

with open(arguments.output, "w") as table:
    table.write("\n".join(lines))
print(f"PASS pin_table: {len(signals)} signal rows and {len(supplies)} supply rows from "
      f"{sum(1 for pin in pins if pin['use'] not in ('POWER', 'GROUND'))} signal pins, written to {arguments.output}")
