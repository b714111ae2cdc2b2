#!/usr/bin/env python3
"""Sign-off power of nse by unit, cell class and register group"""

import argparse
import json
import math
import re
import statistics
import sys
import textwrap
from collections import defaultdict

CLASSES = [
    ("clock_pins", "Flip-flop clock pins"),
    ("register_data", "Flip-flop data"),
    ("clock_gates", "Clock gates"),
    ("clock_buffers", "Clock buffers"),
    ("combinational", "Combinational, ties, fill and diodes"),
    ("memories", "Memories"),
]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TREE_UNIT = "clock tree (top level)"
OTHER_UNIT = "other top-level cells"

# A flop whose inputs and output change at most this often over the run (the reset
# load, say) counts as still when its clock energy is measured.
STILL_TOGGLES = 2
# The sums of the table may differ from sign-off's figure by the rounding of its report.
TOTAL_TOLERANCE_MW = 0.005
# Gate edges of the simulation against sign-off's activity of the same run
ACTIVITY_TOLERANCE = 0.02


def fail(message):
    print(f"FAIL power_table: {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{what} {path} cannot be read: {error.strerror}")


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = []
        self.register = False
        self.clock_gate = False
        self.macro = False

    def kind(self):
        if self.macro:
            return "memory"
        if self.clock_gate:
            return "gate"
        if self.register:
            return "register"
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.functions.get(outputs[0], "").replace(" ", "")
            if function in (inputs[0], f"({inputs[0]})"):
                return "buffer"
            if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'", f"({inputs[0]})'"):
                return "inverter"
        return "logic"

    def output(self):
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        return outputs[0] if len(outputs) == 1 else None

    def input(self):
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        return inputs[0] if len(inputs) == 1 else None


def read_liberty(paths, macros):
    cells = {}
    group = re.compile(r'\s*(cell|pin|bus|ff|latch)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'\s*(direction|function|clock|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        text = read_text(path, "Liberty")
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        for line in text.splitlines():
            found = group.match(line)
            if found:
                kind, name = found.groups()
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                    cell_depth = depth + 1
                    cell.macro = name in macros
                elif cell and kind in ("pin", "bus") and depth == cell_depth:
                    pin = name
                    pin_depth = depth + 1
                elif cell and kind in ("ff", "latch"):
                    cell.register = True
            elif cell:
                found = attribute.match(line)
                if found:
                    key, value = found.groups()
                    if key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif pin and depth == pin_depth:
                        if key == "direction":
                            cell.pins[pin] = value.strip()
                        elif key == "function":
                            cell.functions[pin] = value.strip()
                        elif key == "clock" and value.strip() == "true":
                            cell.clock_pins.append(pin)
            depth += line.count("{") - line.count("}")
            if pin and depth < pin_depth:
                pin = None
            if cell and depth < cell_depth:
                cell = None
    if not cells:
        fail(f"no cell read from {', '.join(paths)}")
    for name in macros:
        if name not in cells:
            fail(f"the macro {name} is in no Liberty file given")
    return cells


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    """Instances of a flat netlist: name: (cell, {pin: net}), and its ports."""
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    # bit selects join their name
    words = []
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "[" and words and at + 2 < len(tokens) and tokens[at + 2] == "]":
            words[-1] += f"[{tokens[at + 1]}]"
            at += 3
            continue
        words.append(token)
        at += 1

    instances = {}
    ports = {}
    statement = []
    modules = 0
    for word in words:
        if word != ";":
            statement.append(word)
            continue
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            modules += 1
        elif head in ("input", "output", "inout"):
            for name in statement[1:]:
                if re.match(r"[A-Za-z_]", name):
                    ports[name] = head
        elif head in ("wire", "assign", "endmodule"):
            pass
        elif len(statement) >= 3 and statement[2] == "(":
            cell, name = statement[0], statement[1]
            pins = {}
            body = statement[3:-1]
            at = 0
            while at < len(body):
                if body[at] == "." and at + 2 < len(body) and body[at + 2] == "(":
                    pin = body[at + 1]
                    level = 1
                    end = at + 3
                    while end < len(body) and level:
                        level += {"(": 1, ")": -1}.get(body[end], 0)
                        end += 1
                    value = body[at + 3:end - 1]
                    if len(value) > 2 and value[0] == "{" and value[-1] == "}":
                        pins[pin] = tuple(word for word in value[1:-1] if word != ",")
                    elif len(value) <= 1:
                        pins[pin] = value[0] if value else ""
                    else:
                        fail(f"{path}: unparsed connection .{pin} of {name}")
                    at = end
                elif body[at] == ",":
                    at += 1
                else:
                    fail(f"{path}: unparsed connection of {name} at '{' '.join(body[at:at + 4])}'")
            if name in instances:
                fail(f"{path}: instance {name} appears twice")
            instances[name] = (cell, pins)
        else:
            fail(f"{path}: unparsed statement '{' '.join(statement[:6])}'")
        statement = []
    if modules != 1:
        fail(f"{path} is not one flat module")
    if not instances:
        fail(f"no instance read from {path}")
    return instances, ports


# sign-off's results

def read_instances(path):
    rows = {}
    lines = read_text(path, "instance power").splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} line 1: the header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path} line {number}: unparsed line '{line[:80]}' ({len(fields)} fields, not {len(HEADER)})")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path} line {number}: unparsed line '{line[:80]}' (a figure is not a number)")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path} line {number}: a figure is not finite")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
            fail(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        if fields[0] in rows:
            fail(f"{path} line {number}: instance {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_figures(path):
    """Sign-off's figures of the power check."""
    text = read_text(path, "sign-off report")
    try:
        figures = json.loads(text).get("figures", {})
    except (json.JSONDecodeError, AttributeError) as error:
        fail(f"{path} is not a sign-off report: {error}")
    for key in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)) or figures[key] <= 0:
            fail(f"{path} has no figure {key}: run sign-off's power check first")
    return figures


def read_activity(path):
    """Toggles a second of every pin (instance.PIN) and port, as sign-off annotated them."""
    rates = {}
    line_form = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path, "activity").splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        found = line_form.match(line)
        if not found:
            fail(f"{path} line {number}: unparsed line '{line[:80]}'")
        try:
            rates[found[1].replace("\\", "")] = float(found[2])
        except ValueError:
            fail(f"{path} line {number}: unparsed line '{line[:80]}'")
    if not rates:
        fail(f"no pin activity read from {path}")
    return rates


# structure of the layout

def split_path(name):
    """Hierarchy components of an instance name, brackets kept whole."""
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


def named_unit(name):
    """Unit of an instance from its name, or None for a cell of the top level."""
    parts = split_path(name.split("$")[0])
    for at, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            unit = ".".join(parts[:at + 1])
            unit = re.sub(r"\[\d+\]", "[*]", unit)
            return re.sub(r"_\d+$", "_*", unit)
    return None


def gate_name(instance):
    """The clock gate wrapper of a gate cell; the split copy of a gate shares it."""
    return re.sub(r"\.u_gate(_split\d*)*$", "", instance)


def register_name(name):
    base = name.split("$")[0]
    while True:
        shorter = re.sub(r"\[\d+\]$", "", base)
        if shorter == base:
            return base
        base = shorter


class Layout:
    """The netlist with each cell's kind, unit and clock."""

    def __init__(self, instances, ports, cells):
        self.instances = instances
        self.ports = ports
        self.cells = cells
        for name, (cell, _) in instances.items():
            if cell not in cells:
                fail(f"instance {name} is a {cell}, which no Liberty file describes, so it cannot be classified")
        self.kinds = {name: cells[cell].kind() for name, (cell, _) in instances.items()}
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                if cells[cell].pins.get(pin) == "output":
                    for net in nets if isinstance(nets, tuple) else [nets]:
                        self.driver[net] = (name, pin)
        self.roots = {}
        self.clock_buffers = set()
        self.clock_nets = set()
        self.registers = sorted(name for name, kind in self.kinds.items() if kind == "register")
        self.clock_of = {}
        for name in self.registers:
            cell = cells[instances[name][0]]
            if len(cell.clock_pins) != 1:
                fail(f"register {name} ({cell.name}) has {len(cell.clock_pins)} clock pins in Liberty, not one")
            for pin in ("D", "Q"):
                if pin not in instances[name][1]:
                    fail(f"register {name} ({cell.name}) has no pin {pin}")
            root = self.trace(name, cell.clock_pins[0])
            if root is None:
                fail(f"the clock of register {name} is a constant")
            self.clock_of[name] = root
        for name, kind in self.kinds.items():
            if kind == "gate":
                self.clock_of[name] = self.trace(name, "CLK")
            elif kind == "memory":
                for pin in cells[instances[name][0]].clock_pins:
                    self.trace(name, pin)
        self.units = self.assign_units()

    def trace(self, instance, pin):
        """Port, nearest clock gate and inversions behind a clock pin; the buffers on the way are clock buffers."""
        net = self.instances[instance][1].get(pin)
        if not net:
            fail(f"clock pin {pin} of {instance} is not connected")
        path = []
        while net not in self.roots:
            if re.match(r"\d+'[bB][01]$", net):
                self.roots[net] = None
                break
            if self.ports.get(net) == "input":
                self.roots[net] = (net, None, 0)
                break
            if net not in self.driver:
                fail(f"the clock net {net} of {instance} has no driver")
            source, _ = self.driver[net]
            kind = self.kinds[source]
            cell = self.cells[self.instances[source][0]]
            if "input" not in cell.pins.values():
                self.roots[net] = None
                break
            if kind not in ("buffer", "inverter", "gate"):
                fail(f"the clock of {instance} reaches {source} ({cell.name}), "
                     "neither a buffer, an inverter nor a clock gate")
            path.append((net, source, kind))
            net = self.instances[source][1].get("CLK" if kind == "gate" else cell.input())
            if not net:
                fail(f"the clock input of {source} is not connected")
            if len(path) > 200:
                fail(f"the clock of {instance} loops")
        root = self.roots[net]
        for net, source, kind in reversed(path):
            if root is not None:
                port, gate, inversions = root
                if kind == "gate":
                    root = (port, source, inversions)
                else:
                    root = (port, gate, inversions + (kind == "inverter"))
                    self.clock_buffers.add(source)
                self.clock_nets.add(net)
            self.roots[net] = root
        return self.roots[self.instances[instance][1][pin]]

    def assign_units(self):
        """A cell named inside a unit is that unit's. A clock buffer of the top level is the tree's. Any other cell
        of the top level is the unit of the nearest named cell that its output reaches, else the top level's."""
        units = {}
        drivers = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                if self.cells[cell].pins.get(pin) != "input":
                    continue
                for net in nets if isinstance(nets, tuple) else [nets]:
                    if net in self.driver and net not in self.clock_nets:
                        drivers[name].append(self.driver[net][0])
        queue = []
        for name in sorted(self.instances):
            unit = named_unit(name)
            if unit:
                units[name] = unit
                queue.append(name)
            elif name in self.clock_buffers:
                units[name] = TREE_UNIT
        reached = {name: None for name in queue}
        at = 0
        while at < len(queue):
            load = queue[at]
            at += 1
            for source in drivers[load]:
                if source in units or source in reached:
                    continue
                reached[source] = units[load] if load in units else reached[load]
                queue.append(source)
        for name in self.instances:
            if name not in units:
                units[name] = reached.get(name) or OTHER_UNIT
        return units

    def group_of(self, register):
        port, gate, inversions = self.clock_of[register]
        return (register_name(register), port, gate_name(gate) if gate else "", inversions % 2)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def make_groups(layout):
    groups = defaultdict(list)
    for register in layout.registers:
        groups[layout.group_of(register)].append(register)
    return sorted(groups.items())


# activity of the groups on the bench's run

def write_monitor(path, layout, groups):
    """A top that runs the bench and counts, for each group, the cycles in which its outputs and its data inputs
    change, and the edges that each clock gate passes: over the run and while the bench measures throughput."""
    gates = sorted({layout.clock_of[register][1] for _, registers in groups for register in registers} - {None})
    ports = sorted({key[1] for key, _ in groups})
    text = [
        "// Register group activity on the bench's run",
        "`timescale 1ns/1ps",
        "",
        "module power_tb;",
        "  nse_tb bench ();",
        "",
        f"  longint outputs_changed [0:{len(groups) - 1}][0:1];",
        f"  longint inputs_changed [0:{len(groups) - 1}][0:1];",
        f"  longint gate_edges [0:{max(len(gates), 1) - 1}][0:1];",
    ]
    for port in ports:
        text += [
            f"  longint {port}_cycles [0:1];",
            f"  always @(negedge bench.{port}) begin",
            f"    {port}_cycles[1]++;",
            f"    if (bench.measuring) {port}_cycles[0]++;",
            "  end",
        ]
    for index, ((name, port, gate, inverted), registers) in enumerate(groups):
        width = len(registers)
        edge = "posedge" if inverted else "negedge"
        outputs = ", ".join(f"bench.dut.{escaped(register)}.Q" for register in registers)
        inputs = ", ".join(f"bench.dut.{escaped(register)}.D" for register in registers)
        text += [
            "",
            f"  // {name}",
            f"  wire [{width - 1}:0] outputs_{index} = {{{outputs}}};",
            f"  wire [{width - 1}:0] inputs_{index} = {{{inputs}}};",
            f"  logic [{width - 1}:0] outputs_last_{index};",
            f"  logic [{width - 1}:0] inputs_last_{index};",
            f"  always @({edge} bench.{port}) begin",
            f"    if (outputs_{index} !== outputs_last_{index}) begin",
            f"      outputs_changed[{index}][1]++;",
            f"      if (bench.measuring) outputs_changed[{index}][0]++;",
            "    end",
            f"    if (inputs_{index} !== inputs_last_{index}) begin",
            f"      inputs_changed[{index}][1]++;",
            f"      if (bench.measuring) inputs_changed[{index}][0]++;",
            "    end",
            f"    outputs_last_{index} <= outputs_{index};",
            f"    inputs_last_{index} <= inputs_{index};",
            "  end",
        ]
    for index, gate in enumerate(gates):
        text += [
            "",
            f"  always @(posedge bench.dut.{escaped(gate)}.GCLK) begin",
            f"    gate_edges[{index}][1]++;",
            f"    if (bench.measuring) gate_edges[{index}][0]++;",
            "  end",
        ]
    text += [
        "",
        "  // counts",
        "  final begin",
        "    string path;",
        "    int file;",
        "    if (!$value$plusargs(\"power_counts=%s\", path)) $fatal(1, \"no +power_counts= file given\");",
        "    file = $fopen(path, \"w\");",
    ]
    for port in ports:
        text.append(f"    $fdisplay(file, \"cycles {port} %0d %0d\", {port}_cycles[0], {port}_cycles[1]);")
    for index, ((name, _, _, _), _) in enumerate(groups):
        text.append(f"    $fdisplay(file, \"group {index} %0d %0d %0d %0d {name}\", outputs_changed[{index}][0], "
                    f"outputs_changed[{index}][1], inputs_changed[{index}][0], inputs_changed[{index}][1]);")
    for index, gate in enumerate(gates):
        text.append(f"    $fdisplay(file, \"gate {index} %0d %0d {gate}\", gate_edges[{index}][0], gate_edges[{index}][1]);")
    text += [
        "    $fclose(file);",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    return len(groups), len(gates)


def read_counts(path, layout, groups):
    gates = sorted({layout.clock_of[register][1] for _, registers in groups for register in registers} - {None})
    cycles = {}
    changes = {}
    edges = {}
    for number, line in enumerate(read_text(path, "group counts").splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "cycles" and len(fields) == 4:
                cycles[fields[1]] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "group" and len(fields) == 7:
                index = int(fields[1])
                if index >= len(groups) or groups[index][0][0] != fields[6]:
                    fail(f"{path} line {number}: group {index} is not {fields[6]} in this netlist; write the monitor again")
                changes[index] = tuple(int(field) for field in fields[2:6])
            elif fields[0] == "gate" and len(fields) == 5:
                index = int(fields[1])
                if index >= len(gates) or gates[index] != fields[4]:
                    fail(f"{path} line {number}: gate {index} is not {fields[4]} in this netlist; write the monitor again")
                edges[gates[index]] = (int(fields[2]), int(fields[3]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path} line {number}: unparsed line '{line[:80]}'")
    for index, ((name, port, gate, _), registers) in enumerate(groups):
        if index not in changes:
            fail(f"group {name} ({port} {gate or 'free'}) is empty: {path} holds no counts for it")
        if not cycles.get(port, (0, 0))[0]:
            fail(f"group {name} is empty: {path} counts no {port} cycle in the measured window")
    for gate in gates:
        if gate not in edges:
            fail(f"{path} holds no edge count of the clock gate {gate}")
    return cycles, changes, edges


# power

def clock_energies(layout, rows, activity, run_s):
    """Each register cell's internal energy per clock pin toggle, from its flops whose other pins stay still."""
    samples = defaultdict(list)
    still = set()
    for register in layout.registers:
        cell = layout.cells[layout.instances[register][0]]
        clock = activity.get(f"{register}.{cell.clock_pins[0]}")
        if clock is None:
            fail(f"sign-off's activity has no figure for the clock pin of {register}")
        others = [pin for pin, direction in cell.pins.items()
                  if direction in ("input", "output") and pin != cell.clock_pins[0]]
        rates = [activity.get(f"{register}.{pin}") for pin in others if layout.instances[register][1].get(pin)]
        if None in rates:
            fail(f"sign-off's activity misses a pin of {register}")
        if clock > 0 and all(rate * run_s <= STILL_TOGGLES for rate in rates):
            samples[cell.name].append(rows[register][1] / clock)
            still.add(register)
    return {cell: (statistics.median(values), len(values)) for cell, values in samples.items()}, still


def split_power(layout, rows, activity, energies, still):
    """Watts of each instance by class. All the internal power of a still flip-flop is its clock pin's."""
    parts = {}
    for name, (cell, *_) in layout.instances.items():
        internal, total = rows[name][1], rows[name][4]
        kind = layout.kinds[name]
        if kind == "register":
            clock_pin = layout.cells[cell].clock_pins[0]
            energy = energies.get(cell, (0.0, 0))[0]
            clock = internal if name in still else energy * activity[f"{name}.{clock_pin}"]
            parts[name] = {"clock_pins": clock, "register_data": total - clock}
        elif kind == "gate":
            parts[name] = {"clock_gates": total}
        elif kind == "memory":
            parts[name] = {"memories": total}
        elif name in layout.clock_buffers:
            parts[name] = {"clock_buffers": total}
        else:
            parts[name] = {"combinational": total}
    return parts


# table

def rst_table(headers, rows, right):
    """A simple reStructuredText table; right lists the columns aligned right."""
    cells = [headers] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).rjust(width) if column in right else str(value).ljust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def milliwatts(watts):
    text = f"{watts * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def clock_text(key):
    _, port, gate, inverted = key
    text = f"{port}, {gate}" if gate else f"{port}, free"
    return text + (", inverted" if inverted else "")


def write_table(arguments, layout, rows, figures, activity, counts, groups):
    run_s = figures["workload_ns"] * 1e-9
    energies, still = clock_energies(layout, rows, activity, run_s)
    parts = split_power(layout, rows, activity, energies, still)
    cycles, changes, edges = counts

    # sim against sign-off's activity of the same run
    worst = (0.0, None)
    for port, (_, run) in cycles.items():
        expected = activity.get(port, 0.0) * run_s / 2
        difference = abs(run - expected) / max(expected, 1.0)
        worst = max(worst, (difference, port))
    for gate, (_, run) in edges.items():
        expected = activity.get(f"{gate}.GCLK", 0.0) * run_s / 2
        if max(run, expected) >= 100:
            worst = max(worst, (abs(run - expected) / max(expected, 1.0), gate))
    if worst[0] > ACTIVITY_TOLERANCE:
        fail(f"the simulation counts {100 * worst[0]:.1f}% more or fewer edges at {worst[1]} than sign-off's activity, "
             f"so it is not the run that sign-off measured")

    # totals
    total = sum(row[4] for row in rows.values())
    by_class = defaultdict(float)
    cells_by_class = defaultdict(int)
    for name, split in parts.items():
        for part, watts in split.items():
            by_class[part] += watts
        cells_by_class[next(iter(split))] += 1
    units = sorted(set(layout.units.values()), key=lambda unit: (unit in (TREE_UNIT, OTHER_UNIT), unit))
    by_unit = {unit: defaultdict(float) for unit in units}
    cells_by_unit = defaultdict(int)
    registers_by_unit = defaultdict(int)
    for name, split in parts.items():
        unit = layout.units[name]
        cells_by_unit[unit] += 1
        registers_by_unit[unit] += layout.kinds[name] == "register"
        for part, watts in split.items():
            by_unit[unit][part] += watts
    power_mw = figures["power_mw"]
    sums = {
        "classes": sum(by_class.values()),
        "units": sum(sum(unit.values()) for unit in by_unit.values()),
        "groups": sum(rows[register][4] for _, registers in groups for register in registers)
        + by_class["clock_gates"] + by_class["clock_buffers"] + by_class["combinational"] + by_class["memories"],
    }
    differences = {key: abs(value * 1e3 - power_mw) for key, value in sums.items()}
    adds_up = all(difference <= TOTAL_TOLERANCE_MW for difference in differences.values())

    # groups
    clock_cycles = {port: window for port, (window, _) in cycles.items()}
    group_rows = []
    by_clock = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for index, (key, registers) in enumerate(groups):
        name, port, gate, _ = key
        outputs, _, inputs, _ = changes[index]
        window = clock_cycles[port]
        gate_cells = sorted({layout.clock_of[register][1] for register in registers})
        loads = max(edges[cell][0] for cell in gate_cells) if gate else outputs
        clock_watts = sum(parts[register]["clock_pins"] for register in registers)
        data_watts = sum(parts[register]["register_data"] for register in registers)
        group_rows.append((clock_watts + data_watts, [name, clock_text(key), len(registers), percent(loads, window),
                                                      percent(inputs, window), milliwatts(clock_watts), milliwatts(data_watts),
                                                      milliwatts(clock_watts + data_watts)]))
        summary = by_clock[(port, "gated" if gate else "free")]
        summary[0] += 1
        summary[1] += len(registers)
        summary[2] += clock_watts
        summary[3] += data_watts
    group_rows.sort(key=lambda row: (-row[0], row[1][0], row[1][1]))

    # document
    registers = len(layout.registers)
    references = ", ".join(f"{energy * 1e15:.2f} fJ for {cell} ({count} flip-flops)"
                           for cell, (energy, count) in sorted(energies.items()))
    common = max(energies.values(), key=lambda value: value[1], default=(0.0, 0))
    free_uw = common[0] * activity.get("clk", 0.0) * 1e6
    below = (sum(1 for name in layout.registers if parts[name]["register_data"] < 0),
             sum(min(0.0, parts[name]["register_data"]) for name in layout.registers))
    unsplit = sorted({layout.instances[name][0] for name in layout.registers} - set(energies))
    unsplit_watts = sum(rows[name][4] for name in layout.registers if layout.instances[name][0] in unsplit)
    text = [
        "Power of nse by unit, class and register group",
        "=" * 46,
        "",
        f"Sign-off's power check gives {power_mw:.3f} mW (power_mw) on the run {arguments.run} at the typical corner, "
        f"over {figures['workload_ns']:,.0f} ns. These tables share out its power of each instance ({arguments.instances}) "
        f"among the {len(rows):,} instances of the layout, whose netlist is {arguments.netlist}.",
        "",
        "A flip-flop's clock pin draws its cell's internal energy per clock toggle times the toggle rate of its own "
        "clock pin in sign-off's activity. That energy is measured on the flip-flops of the same cell whose other "
        f"pins and output toggle at most {STILL_TOGGLES} times in the run, as the median of their internal power over their "
        f"clock toggle rate: {references}. For those flip-flops themselves all internal power is the clock pin's. "
        f"A free-running flip-flop that never loads so draws {free_uw:.2f} uW at clk. "
        "The rest of a flip-flop's power (internal power at data and output changes, its output net and its leakage) "
        "is its data part. Sign-off's power model charges the clock pin's energy only in the states in which the "
        "flip-flop keeps its value, and it takes the odds of those states from each pin's duty as if the pins were "
        "independent. So a flip-flop whose data spend part of the run at each value draws less than the still "
        "energy at each edge, even where its D pin and output agree in every cycle, and its data part is below "
        f"zero: {below[0]:,} flip-flops, {below[1] * 1e3:.3f} mW in all.",
    ]
    if unsplit:
        text += ["", f"No still flip-flop of {', '.join(unsplit)} runs in the workload, so all of its "
                 f"{unsplit_watts * 1e6:.2f} uW counts as data."]
    text += [
        "",
        "Clock buffers are the buffers and inverters between a clock port or clock gate and the clock pins of flip-flops, "
        "gates and memories. A cell is in the unit that its name places it in. The layout flattens the "
        "synthesized logic and adds buffers of its own, so a cell of the top level is in the unit of the nearest "
        "named cell that its output reaches through the data nets, the tree's cells are their own row, and the "
        "rest (fill, antenna diodes and the logic in front of output ports) is the top level's.",
        "",
        "By class",
        "--------",
        "",
    ]
    class_rows = [[label, f"{cells_by_class[key]:,}" if key != "register_data" else "", milliwatts(by_class[key]),
                   percent(by_class[key], total)] for key, label in CLASSES]
    class_rows[0][1] = f"{registers:,}"
    class_rows.append(["Total", f"{len(rows):,}", milliwatts(sums["classes"]), percent(sums["classes"], total)])
    text += rst_table(["class", "cells", "mW", "%"], class_rows, {1, 2, 3})
    text += ["", "By unit", "-------", "", "Power in mW.", ""]
    unit_rows = []
    for unit in units:
        unit_rows.append([unit, f"{cells_by_unit[unit]:,}", f"{registers_by_unit[unit]:,}"]
                         + [milliwatts(by_unit[unit][key]) for key, _ in CLASSES]
                         + [milliwatts(sum(by_unit[unit].values()))])
    unit_rows.append(["Total", f"{len(rows):,}", f"{registers:,}"] + [milliwatts(by_class[key]) for key, _ in CLASSES]
                     + [milliwatts(sums["units"])])
    text += rst_table(["unit", "cells", "flops", "clock pins", "flop data", "gates", "clock buffers", "combinational",
                       "memories", "total"], unit_rows, set(range(1, 10)))
    text += [
        "",
        "Flip-flops by clock",
        "-------------------",
        "",
    ]
    clock_rows = []
    for (port, kind), (count, bits, clock_watts, data_watts) in sorted(by_clock.items()):
        clock_rows.append([f"{port}, {kind}", count, f"{bits:,}", milliwatts(clock_watts), milliwatts(data_watts),
                           milliwatts(clock_watts + data_watts)])
    text += rst_table(["clock", "groups", "bits", "clock pins mW", "data mW", "total mW"], clock_rows, {1, 2, 3, 4, 5})
    text += [
        "",
        "Register groups",
        "---------------",
        "",
        "A group is the flip-flops of one register name (bit and word indices dropped) behind one clock: a port "
        "(``clk`` or ``pclk``), traced back from each clock pin through the tree's buffers, and the clock gate on "
        "the way, if any, named by its wrapper (a gate and its split copy are one). The activity columns come "
        f"from a simulation of the final netlist on {arguments.run}, counted in the {clock_cycles.get('clk', 0):,} "
        f"``clk`` cycles (and {clock_cycles.get('pclk', 0):,} ``pclk`` cycles) in which the bench measures the "
        "sustained throughput. For a gated group, load is the share of those cycles in which its gate passes an "
        "edge. For a free group, it is the share of cycles in which any of its bits takes a new value, a lower "
        "bound of its load condition. D is the share of cycles in which any of its D inputs changes. Power is "
        "sign-off's, over the whole run, in mW.",
        "",
    ]
    text += rst_table(["group", "clock", "bits", "load %", "D %", "clock pins", "data", "total"],
                      [row for _, row in group_rows], {2, 3, 4, 5, 6, 7})
    text += [
        "",
        "Check",
        "-----",
        "",
        f"The classes add up to {sums['classes'] * 1e3:.3f} mW, the units to {sums['units'] * 1e3:.3f} mW, and the "
        f"groups with the other classes to {sums['groups'] * 1e3:.3f} mW, against sign-off's power_mw of "
        f"{power_mw:.3f} mW: {'within' if adds_up else 'beyond'} {TOTAL_TOLERANCE_MW} mW. The simulation's edges at "
        f"the clock ports and gates differ from sign-off's activity by at most {100 * worst[0]:.2f}% "
        f"(at {worst[1]}).",
        "",
    ]
    with open(arguments.output, "w") as handle:
        for line in text:
            paragraph = "  " not in line
            handle.write((textwrap.fill(line, 110, break_on_hyphens=False, break_long_words=False) if paragraph else line) + "\n")
    if not adds_up:
        worst_sum = max(differences, key=differences.get)
        fail(f"the {worst_sum} add up to {sums[worst_sum] * 1e3:.3f} mW, not sign-off's {power_mw:.3f} mW")
    print(f"power_table: {power_mw:.3f} mW in {len(groups)} register groups, {len(units)} units; "
          f"classes, units and groups add up within {TOTAL_TOLERANCE_MW} mW; written to {arguments.output}")
    for key, label in CLASSES:
        print(f"  {label}: {by_class[key] * 1e3:.3f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of the final layout")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--macro", action="append", default=[], help="cell name of a memory macro")
    parser.add_argument("--monitor", help="write the counting top for the simulation and stop")
    parser.add_argument("--instances", help="sign-off's power/instances.tsv")
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl")
    parser.add_argument("--report", help="sign-off's report.json")
    parser.add_argument("--counts", help="counts of the simulation")
    parser.add_argument("--run", default="test=workload,seed=1", help="the workload's name, for the text")
    parser.add_argument("--output", help="reStructuredText table")
    arguments = parser.parse_args()

    if not arguments.monitor:
        needed = ("instances", "activity", "report", "counts", "output")
        missing = [option for option in needed if not getattr(arguments, option)]
        if missing:
            fail(f"no --{missing[0]} given")
        rows = read_instances(arguments.instances)
        figures = read_figures(arguments.report)
    cells = read_liberty(arguments.liberty, arguments.macro)
    instances, ports = read_netlist(arguments.netlist)
    layout = Layout(instances, ports, cells)
    groups = make_groups(layout)
    if arguments.monitor:
        count, gates = write_monitor(arguments.monitor, layout, groups)
        print(f"power_table: {count} register groups and {gates} clock gates counted by {arguments.monitor}")
        return

    for name, (cell, *_) in rows.items():
        if name not in instances:
            fail(f"instance {name} ({cell}) of {arguments.instances} is not in {arguments.netlist}, "
                 "so it cannot be classified")
        if instances[name][0] != cell:
            fail(f"instance {name} is a {cell} in {arguments.instances} but a {instances[name][0]} in {arguments.netlist}")
    for name in instances:
        if name not in rows:
            fail(f"instance {name} of {arguments.netlist} has no power in {arguments.instances}")
    activity = read_activity(arguments.activity)
    counts = read_counts(arguments.counts, layout, groups)
    write_table(arguments, layout, rows, figures, activity, counts, groups)


if __name__ == "__main__":
    main()
