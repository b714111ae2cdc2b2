#!/usr/bin/env python3
"""Sign-off's endpoint slacks grouped into path classes by start and end register group."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}
SIDES = {"max": "setup", "min": "hold"}
DETAIL_TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "path_detail.tcl")


class Failure(Exception):
    pass


# register groups
def group_of(pin, macro_pins):
    if "/" not in pin:
        return re.sub(r"(\[\d+\])+$", "", pin)
    instance, name = pin.rsplit("/", 1)
    if pin in macro_pins:
        return instance + "/" + re.sub(r"(\[\d+\])+$", "", name)
    instance = instance.split("$")[0]
    instance = re.sub(r"(\[\d+\])+$", "", instance)
    return re.sub(r"\[\d+\]", "[*]", instance)


# sign-off's facts
def read_slacks(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    ends = {"max": [], "min": []}
    macro_pins = set()
    ended = False
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro_pin" and len(fields) == 2:
                macro_pins.add(fields[1])
            elif fields[0] == "end":
                ended = True
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ends or fields[3] not in ("0", "1") \
                        or not fields[5] or not fields[6]:
                    raise Failure(f"{path} line {number} is not a slack row: {line.strip()}")
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise Failure(f"{path} line {number} has no slack: {line.strip()}")
                ends[fields[1]].append((slack, fields[5], fields[6]))
    if not ended:
        raise Failure(f"{path} stops before its end row")
    if not ends["max"] or not ends["min"]:
        raise Failure(f"{path} has no setup or no hold slacks")
    return ends, macro_pins


def classes_of(ends, macro_pins, margin):
    members = defaultdict(list)
    for slack, end, start in ends:
        members[(group_of(start, macro_pins), group_of(end, macro_pins))].append((slack, end, start))
    classes = []
    for (start_group, end_group), paths in members.items():
        paths.sort()
        slacks = [slack for slack, _, _ in paths]
        classes.append({
            "name": f"{start_group} -> {end_group}",
            "endpoints": len(paths),
            "failing": sum(1 for slack in slacks if slack < 0),
            "worst": slacks[0],
            "tns": sum(slack for slack in slacks if slack < 0),
            "near": sum(1 for slack in slacks if 0 <= slack < margin),
            "end": paths[0][1],
            "start": paths[0][2],
        })
    classes.sort(key=lambda entry: (entry["worst"], entry["name"]))
    return classes


# our own timing session
LINE = re.compile(r"^\s*(?:(\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:([\^v])\s+)?(\S.*?)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def is_edge(item):
    return re.match(r"clock \S+ \((rise|fall) edge\)$", item[3]) is not None


def parse_path(text, start, end, buffers):
    items = []
    slack = None
    for line in text.splitlines():
        found = SLACK.match(line)
        if found:
            slack = float(found.group(1))
            continue
        if line.strip().endswith(("data arrival time", "data required time")):
            items.append((None, 0.0, 0.0, line.split(None, 1)[1].strip()))
            continue
        found = LINE.match(line)
        if found:
            fanout, delay, time, _, description = found.groups()
            items.append((fanout, float(delay), float(time), description))
    arrivals = [at for at, item in enumerate(items) if item[3] == "data arrival time"]
    if slack is None or not arrivals:
        raise Failure(f"no whole path from {start} to {end} in the session's report")

    # launch clock and data path
    # A path bounded by set_max_delay without clock latency has no clock edge on either side.
    launch = items[:arrivals[0]]
    pins = [item[3].split()[0] for item in launch]
    if start not in pins or pins[-1] != end:
        raise Failure(f"the session's path to {end} does not start at {start}")
    first = pins.index(start)
    launch_arrival = None
    if is_edge(launch[0]):
        before = [item for item in launch[:first] if item[3] != "input external delay"]
        launch_arrival = before[-1][2] - launch[0][2]
    cell_delay = 0.0
    wire_delay = 0.0
    cells = 0
    logic = 0
    for fanout, delay, _, description in launch[first:]:
        if fanout is None:
            wire_delay += delay
            continue
        cell_delay += delay
        if description.split()[0] == start:
            continue
        cells += 1
        master = description.split("(")[-1].rstrip(")")
        if master not in buffers:
            logic += 1

    # capture clock, up to the last pin ahead of the check
    capture = items[arrivals[0] + 1:]
    capture_arrival = None
    if capture and is_edge(capture[0]):
        clock_pins = []
        for item in capture:
            if item[3] == "data required time":
                break
            if "(" in item[3] and not item[3].startswith("clock "):
                clock_pins.append(item)
        capture_arrival = (clock_pins[-1][2] if clock_pins else capture[0][2]) - capture[0][2]
    skew = None
    if launch_arrival is not None and capture_arrival is not None:
        skew = capture_arrival - launch_arrival
    return {
        "slack": slack,
        "logic": logic,
        "cells": cells,
        "cell_delay": cell_delay,
        "wire_delay": wire_delay,
        "launch": launch_arrival,
        "capture": capture_arrival,
        "skew": skew,
    }


def run_session(command, mode, corner, listed, options, work):
    spef = os.path.join(options.signoff, "parasitics", f"{corner}.spef")
    sdc = os.path.join(options.constraints, f"nse_{mode}.sdc")
    for path in (spef, sdc, options.def_file):
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    name = f"{mode}_{corner}"
    requests = os.path.join(work, f"{name}.paths")
    report = os.path.join(work, f"{name}.rpt")
    log = os.path.join(work, f"{name}.log")
    with open(requests, "w") as out:
        for side, entry in listed:
            out.write(f"{side}\t{entry['start']}\t{entry['end']}\n")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, DETAIL_CORNER=corner, DETAIL_DEF=options.def_file, DETAIL_SPEF=spef,
                       DETAIL_SDC=sdc, DETAIL_PATHS=requests, DETAIL_REPORT=report)
    with open(log, "w") as out:
        status = subprocess.run(f"{command} {DETAIL_TCL}", shell=True, env=environment,
                                stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as text:
            lines = [line.strip() for line in text if line.startswith(("FAIL", "Error", "[ERROR"))]
        raise Failure(f"the timing session of {mode} {corner} ended with status {status}"
                      + (f": {lines[0]}" if lines else f", see {log}"))
    if not os.path.isfile(report):
        raise Failure(f"the timing session of {mode} {corner} wrote no {report}")

    with open(report) as text:
        chunks = text.read().split("\npath\t")
    head = chunks[0].splitlines()
    if not head or not head[0].startswith("buffers\t") or not chunks[-1].rstrip().endswith("\ndone"):
        raise Failure(f"{report} is cut short")
    buffers = set(head[0].split("\t")[1:])
    details = {}
    for chunk in chunks[1:]:
        title, _, body = chunk.partition("\n")
        side, start, end = title.split("\t")
        details[(side, end)] = parse_path(body, start, end, buffers)
    for side, entry in listed:
        if (side, entry["end"]) not in details:
            raise Failure(f"{report} has no path to {entry['end']}")
        entry.update(details[(side, entry["end"])])


# tables
def simple_table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value, form):
    return "n/a" if value is None else form.format(value)


def class_table(classes, listed, margin):
    headers = ["class (start -> end)", "endpoints", "failing", "worst ns", "TNS ns", f"within {margin:g} ns",
               "logic depth", "cells", "cell ns", "wire ns", "launch ns", "capture ns", "skew ns"]
    rows = []
    for entry in listed:
        rows.append([entry["name"], entry["endpoints"], entry["failing"], f"{entry['worst']:+.3f}",
                     f"{entry['tns']:.3f}", entry["near"], entry["logic"], entry["cells"],
                     f"{entry['cell_delay']:.3f}", f"{entry['wire_delay']:.3f}", number(entry["launch"], "{:.3f}"),
                     number(entry["capture"], "{:.3f}"), number(entry["skew"], "{:+.3f}")])
    rows.append([f"all {len(classes)} classes", sum(entry["endpoints"] for entry in classes),
                 sum(entry["failing"] for entry in classes), f"{classes[0]['worst']:+.3f}",
                 f"{sum(entry['tns'] for entry in classes):.3f}", sum(entry["near"] for entry in classes),
                 "", "", "", "", "", "", ""])
    return simple_table(headers, rows)


def check_table(listed):
    headers = ["class (start -> end)", "endpoint", "sign-off ns", "session ns", "difference ns"]
    rows = [[entry["name"], entry["end"], f"{entry['worst']:+.4f}", f"{entry['slack']:+.4f}",
             f"{round(entry['slack'] - entry['worst'], 4) + 0.0:+.4f}"] for entry in listed]
    return simple_table(headers, rows)


def corner_name(text):
    if text in CORNERS:
        return CORNERS[text]
    if text in CORNERS.values():
        return text
    raise Failure(f"no corner {text}")


def words(text):
    return [word for word in re.split(r"[ ,]+", text) if word]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--constraints", default="constraints", help="folder of nse_MODE.sdc")
    parser.add_argument("--out", required=True, help="folder for the tables and session files")
    parser.add_argument("--openroad", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow typ fast", help="corners for setup")
    parser.add_argument("--hold-corners", default="fast", help="corners for hold, or none")
    parser.add_argument("--margin", type=float, default=0.33, help="ns above zero counted as near failing")
    parser.add_argument("--classes", type=int, default=25, help="classes listed per table")
    parser.add_argument("--tolerance", type=float, default=0.02, help="ns between sign-off's and our slack")
    parser.add_argument("--show", default="func slow", help="mode and corner whose setup table is printed")
    options = parser.parse_args()

    try:
        modes = words(options.modes)
        setup_corners = [corner_name(word) for word in words(options.corners)]
        hold_corners = [corner_name(word) for word in words(options.hold_corners) if word != "none"]
        show_mode, show_corner = words(options.show)
        show_corner = corner_name(show_corner)
        if not os.path.isfile(options.def_file):
            raise Failure(f"{options.def_file} is missing")

        # every report is read before any session starts
        runs = []
        for mode in modes:
            for corner in CORNERS.values():
                sides = [side for side, corners in (("max", setup_corners), ("min", hold_corners)) if corner in corners]
                if not sides:
                    continue
                ends, macro_pins = read_slacks(os.path.join(options.signoff, "timing", mode, corner, "sta.tsv"))
                tables = {side: classes_of(ends[side], macro_pins, options.margin) for side in sides}
                runs.append((mode, corner, tables))

        os.makedirs(options.out, exist_ok=True)
        mismatches = []
        shown = None
        for mode, corner, tables in runs:
            listed = [(side, entry) for side in tables for entry in tables[side][:options.classes]]
            run_session(options.openroad, mode, corner, listed, options, options.out)
            worst = max(listed, key=lambda pair: abs(pair[1]["slack"] - pair[1]["worst"]))[1]
            difference = round(worst["slack"] - worst["worst"], 4) + 0.0
            print(f"path_classes {mode} {corner}: {len(listed)} worst paths timed again, largest difference "
                  f"{difference:+.4f} ns (sign-off {worst['worst']:+.4f}, session {worst['slack']:+.4f}) "
                  f"to {worst['end']}")
            for side, entry in listed:
                if abs(entry["slack"] - entry["worst"]) > options.tolerance:
                    mismatches.append(f"{mode} {corner} {SIDES[side]} {entry['end']}: sign-off {entry['worst']:+.4f}, "
                                      f"session {entry['slack']:+.4f} ns")

            title = f"Path classes, {mode} mode, {corner}"
            text = [title, "=" * len(title), "",
                    f"The endpoint slacks are sign-off's, from {os.path.abspath(options.signoff)}. The logic depth, "
                    f"delays and clock arrivals are those of each class's worst path in our own timing session on "
                    f"{os.path.abspath(options.def_file)} with sign-off's parasitics. Logic depth leaves out buffers "
                    f"and inverters. A port's clock arrival is that of the register that its budget counts from. "
                    f"Setup takes in the recovery and clock gating checks, and hold the removal checks.", ""]
            for side in tables:
                heading = SIDES[side].capitalize()
                text += [heading, "-" * len(heading), "",
                         class_table(tables[side], tables[side][:options.classes], options.margin),
                         ""]
            heading = "Slack of the worst paths, sign-off against our session"
            text += [heading, "-" * len(heading), "", check_table([entry for _, entry in listed]), ""]
            with open(os.path.join(options.out, f"{mode}_{corner}.rst"), "w") as out:
                out.write("\n".join(text))
            if mode == show_mode and corner == show_corner and "max" in tables:
                shown = (mode, corner, class_table(tables["max"], tables["max"][:options.classes], options.margin))

        if shown:
            print(f"\nsetup, {shown[0]} {shown[1]}\n{shown[2]}")
        if mismatches:
            for line in mismatches:
                print(f"FAIL path_classes: {line}, more than {options.tolerance:g} ns apart")
            return 1
        print(f"PASS path_classes: {len(runs)} modes and corners in {options.out}, every session slack within "
              f"{options.tolerance:g} ns of sign-off's")
        return 0
    except Failure as problem:
        print(f"FAIL path_classes: {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
