#!/usr/bin/env python3
# Attributes every standard cell of a placed or routed DEF of nse to a unit of the design
import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict

# registers carry their unit in their name; a memory's inputs count as its port's
UNIT_PATTERNS = [
    (re.compile(r"^(g_slicer\[\d+\])\."), r"\1"),
    (re.compile(r"^(g_lane\[\d+\])\."), r"\1"),
    (re.compile(r"^(u_power\.g_memory\[\d+\])\."), r"\1"),
    (re.compile(r"^u_mem_(\w+)\.u_macro$"), r"u_port_\1"),
    (re.compile(r"^(u_\w+)\."), r"\1"),
]
REST = "rest"

SEQUENTIAL = re.compile(r"sdfr|dfr|dll|dlh|lgcp|sdfb|dfb")
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK"}
DATA_PINS = {"D", "GATE"}


def unit_of(name):
    for pattern, unit in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            return match.expand(unit)
    return None


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "pins": {}, "block": False}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                master["pins"].pop(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif master is not None and pin is None and words[1] in masters:
                    master = None
    return masters


def statements(path, section):
    inside = False
    text = []
    for line in open(path):
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    dbu = 1000.0
    die = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = [n / dbu for n in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            break

    components = {}
    for statement in statements(path, "COMPONENTS"):
        words = statement.split()
        name = words[1].replace("\\", "")
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not match:
            continue
        components[name] = (words[2], float(match.group(2)) / dbu, float(match.group(3)) / dbu, match.group(4))

    ports = {}
    for statement in statements(path, "PINS"):
        words = statement.split()
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        if "+ SPECIAL" in statement or not net:
            continue
        ports[words[1]] = direction.group(1) if direction else "INPUT"

    nets = {}
    for statement in statements(path, "NETS"):
        head = statement.split(" + ")[0]
        words = head.split()
        if len(words) < 2:
            continue
        nets[words[1]] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return die, components, ports, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    masters = read_lef(options.lef)
    die, components, ports, nets = read_def(options.def_file)
    missing = sorted({c[0] for c in components.values() if c[0] not in masters})
    if missing:
        sys.exit("FAIL placement_units: no LEF for " + " ".join(missing))

    # drivers and inputs of every cell
    driver = {}
    inputs = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                if ports.get(pin) == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            if instance not in components:
                continue
            direction = masters[components[instance][0]]["pins"].get(pin)
            if direction is None:
                continue
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                inputs[instance].append((pin, net))

    def kind(instance):
        master = masters[components[instance][0]]
        if master["block"]:
            return "macro"
        if SEQUENTIAL.search(components[instance][0]):
            return "register"
        if "INPUT" not in master["pins"].values():
            return "tie"
        return "logic"

    kinds = {name: kind(name) for name in components}

    # input and output buffers of the ports
    port_buffers = set()
    for net, pins in nets.items():
        on_port = any(instance == "PIN" for instance, _ in pins)
        if not on_port:
            continue
        for instance, _ in pins:
            if instance in components and kinds[instance] == "logic" and "buf" in components[instance][0]:
                port_buffers.add(instance)

    # Cones are walked back from every endpoint, each cell counting the endpoints of
    # each unit that reach it; the unit with most wins. Data pins go first, and the
    # reset and scan pins only attribute cells that no data cone reached.
    def walk(endpoints, votes):
        for unit, net in endpoints:
            stack = [net]
            seen = set()
            while stack:
                source = driver.get(stack.pop())
                if source is None or source[0] == "PIN":
                    continue
                instance = source[0]
                if instance in seen or kinds[instance] != "logic":
                    continue
                seen.add(instance)
                votes[instance][unit] += 1
                stack.extend(net for _, net in inputs[instance])

    data_endpoints = []
    control_endpoints = []
    for instance, pins in inputs.items():
        if kinds[instance] not in ("register", "macro"):
            continue
        unit = unit_of(instance) or REST
        for pin, net in pins:
            if pin in CLOCK_PINS:
                continue
            if kinds[instance] == "macro" or pin in DATA_PINS:
                data_endpoints.append((unit, net))
            else:
                control_endpoints.append((unit, net))

    data_votes = defaultdict(Counter)
    walk(data_endpoints, data_votes)
    control_votes = defaultdict(Counter)
    walk(control_endpoints, control_votes)

    def decide(votes):
        most = max(votes.values())
        return min(unit for unit, count in votes.items() if count == most)

    rows = []
    shared = 0
    for name, (master_name, x, y, orient) in components.items():
        master = masters[master_name]
        if kinds[name] == "macro" or not master["pins"]:
            continue
        if kinds[name] == "register":
            unit = unit_of(name) or REST
        elif kinds[name] == "tie" or name in port_buffers:
            unit = REST
        elif data_votes[name]:
            unit = decide(data_votes[name])
            shared += len(data_votes[name]) > 1
        elif control_votes[name]:
            unit = decide(control_votes[name])
        else:
            unit = REST
        width, height = master["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        rows.append((name, unit, x + width / 2, y + height / 2, master["size"][0] * master["size"][1]))

    with open(options.tsv, "w") as out:
        out.write(f"# unit of every standard cell of {options.def_file}, written by scripts/placement_units.py\n")
        out.write("# x and y are the centre of the cell\n")
        out.write("instance\tunit\tx_um\ty_um\tarea_um2\n")
        for name, unit, x, y, area in rows:
            out.write(f"{name}\t{unit}\t{x:.2f}\t{y:.2f}\t{area:.3f}\n")

    # regions between the macro rows: west of the columns, channels, south
    columns = sorted((x, y, x + masters[m]["size"][0], y + masters[m]["size"][1])
                     for m, x, y, o in components.values()
                     if masters[m]["block"] and o in ("N", "S", "FN", "FS"))
    west_edge = min(box[0] for box in columns)
    bands = []
    for box in sorted(columns, key=lambda box: box[1]):
        if bands and box[1] <= bands[-1][1] + 20.0:
            bands[-1][1] = max(bands[-1][1], box[3])
        else:
            bands.append([box[1], box[3]])
    channels = [(low[1], high[0]) for low, high in zip(bands, bands[1:])]
    channel_names = [f"channel_{chr(ord('A') + i)}" for i in range(len(channels))]
    channel_names.reverse()

    def region(x, y):
        if x < west_edge:
            return "west"
        if y < bands[0][0]:
            return "south"
        for name, (low, high) in zip(channel_names, channels):
            if low <= y < high:
                return name
        return "macro_rows"

    region_names = ["west", "south"] + sorted(channel_names) + ["macro_rows"]
    by_unit = defaultdict(list)
    for row in rows:
        by_unit[row[1]].append(row)

    def order(unit):
        return re.sub(r"\d+", lambda m: m.group().zfill(3), unit)

    with open(options.summary, "w") as out:
        out.write(f"# cells by unit of {options.def_file}, written by scripts/placement_units.py\n")
        out.write(f"# {len(rows)} cells, {shared} of them in the data cones of more than one unit\n")
        out.write(f"# west x < {west_edge:.1f}, south y < {bands[0][0]:.1f}, "
                  + ", ".join(f"{n} y {low:.1f}..{high:.1f}" for n, (low, high) in zip(channel_names, channels))
                  + "\n")
        out.write("unit\tcells\tarea_um2\tx_min\ty_min\tx_max\ty_max\tx_median\ty_median\t"
                  + "\t".join(f"{name}_%" for name in region_names) + "\n")
        for unit in sorted(by_unit, key=order):
            cells = by_unit[unit]
            xs = [c[2] for c in cells]
            ys = [c[3] for c in cells]
            share = Counter(region(c[2], c[3]) for c in cells)
            out.write(f"{unit}\t{len(cells)}\t{sum(c[4] for c in cells):.0f}\t"
                      f"{min(xs):.0f}\t{min(ys):.0f}\t{max(xs):.0f}\t{max(ys):.0f}\t"
                      f"{statistics.median(xs):.0f}\t{statistics.median(ys):.0f}\t"
                      + "\t".join(f"{100.0 * share[name] / len(cells):.0f}" for name in region_names) + "\n")
    print(f"units {len(by_unit)} cells {len(rows)} shared {shared} written {options.tsv}")


if __name__ == "__main__":
    main()
