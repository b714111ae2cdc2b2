#!/usr/bin/env python3
"""Hand-off abstract and timing models against the final layout"""

import argparse
import re
import sys

problems = []


def fail(text):
    print(f"FAIL views_check: {text}")
    sys.exit(1)


# DEF: die, pins and the layers that its wires use
def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design:
        fail(f"no design name read from {path}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not die or not section:
        fail(f"no die area or pins read from {path}")
    pins = {}
    for entry in section.group(1).split(";")[:-1]:
        name = re.search(r"- (\S+)", entry).group(1)
        shapes = pins.setdefault(name, [])
        ports = entry.split("+ PORT")[1:] or [entry]
        for port in ports:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                fail(f"no place read for pin {name}")
            x, y = int(place.group(1)), int(place.group(2))
            if place.group(3) not in ("N", "FN", "S", "FS"):
                fail(f"pin {name} has orientation {place.group(3)}, which this check does not turn")
            sign = -1 if place.group(3) in ("S", "FS") else 1
            for layer, *box in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                xl, yl, xh, yh = (int(v) for v in box)
                xs = sorted([x + sign * xl, x + sign * xh])
                ys = sorted([y + sign * yl, y + sign * yh])
                shapes.append((layer, xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
    return design.group(1), die, pins


# LEF abstract: size, pins and obstruction layers
def read_lef(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    foreign = re.findall(r"^  FOREIGN (\S+) ", text, re.M)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, where one was expected")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        fail(f"no SIZE read from {path}")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
        shapes = pins.setdefault(name, [])
        for port in re.findall(r"PORT(.*?)END", body, re.S):
            layer = None
            for line in port.strip().splitlines():
                words = line.split()
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    shapes.append((layer, *(float(v) for v in words[1:5])))
                else:
                    fail(f"no reading of '{line.strip()}' in pin {name} of {path}")
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return macros + foreign, (float(size.group(1)), float(size.group(2))), pins, layers


def sides(shapes, width, height):
    found = set()
    for _, xl, yl, xh, yh in shapes:
        found |= {side for side, edge in (("west", xl <= 0), ("east", xh >= width), ("south", yl <= 0),
                                          ("north", yh >= height)) if edge}
    return found


def outline(shapes):
    return tuple(round(f(shape[i] for shape in shapes), 3) for f, i in ((min, 1), (min, 2), (max, 3), (max, 4)))


def check_abstract(def_path, lef_path, obstruction_layers):
    design, die, def_pins = read_def(def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    names, size, lef_pins, lef_obstructions = read_lef(lef_path)
    if set(names) != {design}:
        problems.append(f"abstract names {' and '.join(sorted(set(names)))}, the DEF's design is {design}")
    if abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        problems.append(f"abstract size {size[0]} x {size[1]} um, die {width} x {height} um")
    for name in sorted(set(def_pins) ^ set(lef_pins)):
        problems.append(f"pin {name} only in the {'DEF' if name in def_pins else 'abstract'}")
    for name in sorted(set(def_pins) & set(lef_pins)):
        layout, abstract = def_pins[name], lef_pins[name]
        layout_sides, abstract_sides = sides(layout, width, height), sides(abstract, width, height)
        layout_layers, abstract_layers = {s[0] for s in layout}, {s[0] for s in abstract}
        if not layout_sides or layout_sides != abstract_sides:
            problems.append(f"pin {name} on side {'/'.join(sorted(abstract_sides)) or 'none'} in the abstract, "
                            f"{'/'.join(sorted(layout_sides)) or 'none'} in the DEF")
        if layout_layers != abstract_layers:
            problems.append(f"pin {name} on {' '.join(sorted(abstract_layers))} in the abstract, "
                            f"{' '.join(sorted(layout_layers))} in the DEF")
        if outline(layout) != outline(abstract):
            problems.append(f"pin {name} spans {outline(abstract)} in the abstract, {outline(layout)} in the DEF")
    if lef_obstructions != set(obstruction_layers):
        problems.append(f"abstract obstructs {' '.join(sorted(lef_obstructions))}, "
                        f"expected {' '.join(obstruction_layers)}")
    print(f"views_check: abstract {names[0]} {size[0]} x {size[1]} um, {len(lef_pins)} pins, "
          f"obstructions on {' '.join(sorted(lef_obstructions))}")


# Liberty: a small reader of groups, attributes and tables
def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                node["attributes"][name] = tokens[position + 1].strip('"')
                position += 3 if tokens[position + 2] == ";" else 2
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [t.strip('"') for t in tokens[position + 1:end] if t != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["type"], child["arguments"] = name, arguments
                    node["groups"].append(child)
                else:
                    node["attributes"].setdefault(name, []).append(arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                fail(f"no reading of '{name} {tokens[position]}' in {path}")
        return node

    library = group()["groups"][0]
    templates = {}
    for template in (g for g in library["groups"] if g["type"] == "lu_table_template"):
        templates[template["arguments"][0]] = template["attributes"]
    return library, templates


def floats(text):
    return [float(v) for v in text.split(",")]


def lookup(table, templates, values):
    template = templates.get(table["arguments"][0], {})
    rows = [floats(row) for row in table["attributes"]["values"][0]]
    indices, points = [], []
    for axis in (1, 2):
        variable = template.get(f"variable_{axis}")
        if variable is None:
            break
        index = table["attributes"].get(f"index_{axis}", template.get(f"index_{axis}"))
        indices.append(floats(index[0][0]))
        points.append(values[variable])
    if not indices:
        return rows[0][0]
    if len(indices) == 1:
        rows = [[v] for v in rows[0]]
        indices.append([0.0])
        points.append(0.0)

    def bracket(index, point):
        if len(index) == 1:
            return 0, 0, 0.0
        i = max(0, min(len(index) - 2, sum(1 for v in index if v <= point) - 1))
        return i, i + 1, (point - index[i]) / (index[i + 1] - index[i])

    i0, i1, u = bracket(indices[0], points[0])
    j0, j1, v = bracket(indices[1], points[1])
    return ((1 - u) * (1 - v) * rows[i0][j0] + u * (1 - v) * rows[i1][j0]
            + (1 - u) * v * rows[i0][j1] + u * v * rows[i1][j1])


def model_arcs(path, design):
    library, templates = parse_liberty(path)
    cells = [g for g in library["groups"] if g["type"] == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, where one was expected")
    if cells[0]["arguments"] != [design] or not library["arguments"][0].startswith(design + "_"):
        problems.append(f"{path}: library {library['arguments'][0]} and cell {cells[0]['arguments'][0]}, "
                        f"the DEF's design is {design}")
    arcs = {}
    groups = cells[0]["groups"]
    pins = [g for g in groups if g["type"] == "pin"]
    pins += [p for bus in groups if bus["type"] == "bus" for p in bus["groups"] if p["type"] == "pin"]
    for pin in pins:
        # An output's own capacitance is the block's wire to its pin. The model's delays count
        # it in the net's load, and an analysis adds it to the chip's load.
        own = float(pin["attributes"].get("capacitance", "0")) if pin["attributes"].get("direction") == "output" else 0.0
        for timing in (g for g in pin["groups"] if g["type"] == "timing"):
            kind = timing["attributes"].get("timing_type")
            clock = timing["attributes"].get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                names = {"rise_constraint": "rise", "fall_constraint": "fall"}
            elif kind == "rising_edge":
                # The early delays stand in the group with an sdf_cond.
                check = "output_min" if "sdf_cond" in timing["attributes"] else "output_max"
                names = {"cell_rise": "rise", "cell_fall": "fall"}
            else:
                continue
            for table in (g for g in timing["groups"] if g["type"] in names):
                arcs[(pin["arguments"][0], check, names[table["type"]], clock)] = (table, templates, own)
    return arcs


# timing model against the block's own timing at the model's corner
def check_model(library_path, timing_path, tolerances, design):
    arcs = model_arcs(library_path, design)
    block = {}
    for line in open(timing_path):
        words = line.split()
        if len(words) != 7:
            fail(f"no reading of '{line.strip()}' in {timing_path}")
        port, check, edge, clock = words[:4]
        value, clock_transition, third = (float(w) for w in words[4:])
        block[(port, check, edge, clock)] = (value, clock_transition, third)
    if not block:
        fail(f"no port timing in {timing_path}")
    # The model also times resets and crossings, which the constraints bound by a maximum
    # delay or leave out, against a clock. Those arcs have nothing to compare with.
    extra = sorted(set(arcs) - set(block))
    if extra:
        print(f"views_check: {library_path}: {len(extra)} arcs of the model have no clocked path in the block, "
              f"on {' '.join(sorted({key[0] for key in extra}))}")
    for key in sorted(set(block) - set(arcs)):
        problems.append(f"{library_path}: {' '.join(key)} only in the block's timing")
    worst = {}
    for key in sorted(set(arcs) & set(block)):
        value, clock_transition, third = block[key]
        table, templates, own = arcs[key]
        model = lookup(table, templates, {
            "related_pin_transition": clock_transition, "input_net_transition": clock_transition,
            "constrained_pin_transition": third, "total_output_net_capacitance": third + own})
        difference = model - value
        check = key[1]
        if abs(difference) > abs(worst.get(check, (0.0,))[0]):
            worst[check] = (difference, key[0])
        if abs(difference) > tolerances[check.startswith("output")]:
            problems.append(f"{library_path}: {key[0]} {check} {key[2]} from {key[3]}: model {model:.4f} ns, "
                            f"block {value:.4f} ns")
    for check, (difference, port) in sorted(worst.items()):
        print(f"views_check: {library_path} {check}: largest difference {difference:+.4f} ns at {port}")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--obstructions", required=True, help="layers the abstract must obstruct")
parser.add_argument("--check-tolerance", type=float, required=True, help="setup and hold, ns")
parser.add_argument("--delay-tolerance", type=float, required=True, help="clock to output, ns")
parser.add_argument("models", nargs="*", help="LIBERTY=PORT_TIMING, one a corner")
arguments = parser.parse_args()

check_abstract(arguments.layout, arguments.lef, arguments.obstructions.split())
design = read_def(arguments.layout)[0]
for pair in arguments.models:
    library, _, timing = pair.partition("=")
    check_model(library, timing, (arguments.check_tolerance, arguments.delay_tolerance), design)
for problem in problems[:20]:
    print(problem)
if problems:
    fail(f"{len(problems)} differences between the views and the layout")
print(f"PASS views_check: abstract and {len(arguments.models)} timing models of {design} agree with the layout, "
      f"checks within {arguments.check_tolerance} ns, delays within {arguments.delay_tolerance} ns")
