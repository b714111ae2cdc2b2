#!/usr/bin/env python3
"""pclk offsets of the bench's crossing runs, measured from their clock dumps."""

import argparse
import json
import math
import re
import sys


def fail(text):
    print(f"FAIL crossing_offsets: {text}")


def periods_ps(design):
    clocks = {clock["port"]: clock["period_ns"] for clock in json.load(open(design))["clocks"]}
    return round(clocks["clk"] * 1000), round(clocks["pclk"] * 1000)


def read_phases(path):
    phases = {}
    for line in open(path):
        match = re.match(r"^PHASE (\d+) (\d+\.\d{3})$", line.strip())
        if match:
            phases[int(match[1])] = round(float(match[2]) * 1000)
    return phases


# runs: one line a run, from design.json's plusargs with the seed taken out
def write_runs(args):
    entries = json.load(open(args.design))["bench"]["plusargs"]
    with open(args.output, "w") as output:
        for case, seeds in zip(args.cases, args.seeds):
            found = [entry for entry in entries if re.search(rf"(^| )\+test={case}( |$)", entry)]
            if len(found) != 1:
                fail(f"design.json has {len(found)} bench runs of {case}")
                return 1
            plusargs = re.sub(r" *\+seed=\d+", "", found[0]).strip()
            if not seeds.split():
                fail(f"no seeds given for {case}")
                return 1
            for seed in seeds.split():
                output.write(f"{case}\t{seed}\t{plusargs}\n")
    return 0


# phases: where each seed's pclk edges fall, as the bench's clock generators would put them
def predict(args):
    clk_ps, pclk_ps = periods_ps(args.design)
    window_ps = math.gcd(clk_ps, pclk_ps)
    bin_ps = window_ps / args.bins
    clk_first_ps = clk_ps - round(clk_ps / 2)
    print("seed\tphase_ns\toffset_ns\tbin")
    for seed, phase in sorted(read_phases(args.phases).items()):
        offset = (phase + pclk_ps // 2 - clk_first_ps) % window_ps
        print(f"{seed}\t{phase / 1000:.3f}\t{offset / 1000:.3f}\t{int(offset // bin_ps)}")
    return 0


def read_dump(path):
    """Rising edges of clk and pclk and the time scale in ps."""
    text = open(path).read()
    scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
    if not scale:
        raise ValueError("no timescale")
    unit_ps = int(scale[1]) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1, "fs": 1e-3}[scale[2]]
    codes = {}
    for code, name in re.findall(r"\$var\s+\w+\s+1\s+(\S+)\s+(\S+)(?:\s+\[\d+\])?\s+\$end", text):
        codes[code] = name
    if sorted(codes.values()) != ["clk", "pclk"]:
        raise ValueError(f"signals {sorted(codes.values())}, not clk and pclk")
    if "$enddefinitions" not in text:
        raise ValueError("the definitions do not end")
    body = text.split("$enddefinitions", 1)[1].split("$end", 1)[-1]
    values = {name: "x" for name in codes.values()}
    edges = {name: [] for name in codes.values()}
    time = 0
    for word in body.split():
        if word.startswith("#"):
            time = int(word[1:]) * unit_ps
        elif word == "$dumpoff":
            break
        elif word[0] in "01xzXZ" and word[1:] in codes:
            name = codes[word[1:]]
            if values[name] == "0" and word[0] == "1":
                edges[name].append(round(time))
            values[name] = word[0].lower()
    return edges


def judge(args):
    clk_ps, pclk_ps = periods_ps(args.design)
    window_ps = math.gcd(clk_ps, pclk_ps)
    bin_ps = window_ps / args.bins
    phases = read_phases(args.phases)
    failed = False
    covered = {}
    rows = []

    for line in open(args.runs):
        case, seed, plusargs = line.rstrip("\n").split("\t")
        stem = f"{args.folder}/{case}_{seed}"
        covered.setdefault(case, set())
        problems = []
        phase = offset = bin_number = None
        offsets = []

        # bench result
        try:
            log = open(f"{stem}.log").read()
            status = open(f"{stem}.status").read().strip()
        except OSError as error:
            log, status = "", "missing"
            problems.append(f"no log or status ({error.strerror})")
        if log:
            first = re.search(r"^run (\S+), seed (\d+), clk period ([\d.]+) ns", log, re.M)
            if not first or first[1] != case or first[2] != seed:
                problems.append("the log does not start the case with its seed")
            elif round(float(first[3]) * 1000) != clk_ps:
                problems.append(f"clk period {first[3]} ns in the log, {clk_ps / 1000:.3f} ns in design.json")
            following = re.search(r"\+next=(\S+)", plusargs)
            if following and not re.search(rf"^run {following[1]}, seed \d+, after {case}$", log, re.M):
                problems.append(f"{following[1]} did not run")
            if status != "0":
                problems.append(f"the simulator ended with status {status}")
            if not re.search(r"^BENCH PASS$", log, re.M) or re.search(r"^BENCH FAIL", log, re.M):
                problems.append("no BENCH PASS")

        # offsets from the dump
        try:
            edges = read_dump(f"{stem}.vcd")
            clk, pclk = edges["clk"], edges["pclk"]
            if len(clk) < 10 or len(pclk) < 4:
                raise ValueError(f"{len(clk)} clk and {len(pclk)} pclk rising edges")
            if {b - a for a, b in zip(clk, clk[1:])} != {clk_ps}:
                raise ValueError("clk edges not one period apart")
            if {b - a for a, b in zip(pclk, pclk[1:])} != {pclk_ps}:
                raise ValueError("pclk edges not one period apart")
            for edge in pclk:
                before = [time for time in clk if time <= edge]
                if before:
                    offsets.append(edge - before[-1])
            folded = {value % window_ps for value in offsets}
            if len(folded) != 1:
                raise ValueError(f"offsets {sorted(offsets)} ps differ modulo {window_ps} ps")
            offset = folded.pop()
            bin_number = int(offset // bin_ps)
            phase = pclk[0] - pclk_ps // 2
        except (OSError, ValueError, IndexError, KeyError) as error:
            problems.append(f"clock dump unusable ({error})")

        # The seed list was chosen from the drawn phases, which the dump must confirm.
        if phase is not None and phases.get(int(seed)) != phase:
            drawn = phases.get(int(seed))
            problems.append(f"phase {phase / 1000:.3f} ns in the dump, "
                            f"{'none' if drawn is None else f'{drawn / 1000:.3f} ns'} drawn for the seed")

        result = "FAIL" if problems else "PASS"
        for problem in problems:
            fail(f"{case} seed {seed}: {problem}")
            failed = True
        if not problems:
            covered[case].add(bin_number)
        rows.append([case, seed,
                     "-" if phase is None else f"{phase / 1000:.3f}",
                     "-" if offset is None else f"{offset / 1000:.3f}",
                     "-" if bin_number is None else str(bin_number),
                     " ".join(f"{value / 1000:.3f}" for value in sorted(set(offsets))) or "-",
                     result])

    with open(args.record, "w") as record:
        record.write("case\tseed\tpclk_phase_ns\toffset_ns\tbin\toffsets_seen_ns\tresult\n")
        for row in rows:
            record.write("\t".join(row) + "\n")
    print(f"{'case':<10} {'seed':>5} {'phase ns':>9} {'offset ns':>10} {'bin':>4}  {'offsets seen ns':<16} result")
    for row in rows:
        print(f"{row[0]:<10} {row[1]:>5} {row[2]:>9} {row[3]:>10} {row[4]:>4}  {row[5]:<16} {row[6]}")

    # coverage by case
    print(f"offset window {window_ps / 1000:.3f} ns in {args.bins} bins of {bin_ps / 1000:.3f} ns")
    for case, bins in covered.items():
        runs = sum(1 for row in rows if row[0] == case)
        passed = sum(1 for row in rows if row[0] == case and row[6] == "PASS")
        print(f"crossing_offsets: {case}, {passed} of {runs} runs passed, {len(bins)} of {args.bins} bins covered "
              f"({' '.join(str(number) for number in sorted(bins)) or 'none'})")
        if len(bins) < args.bins:
            fail(f"{case} covers {len(bins)} of {args.bins} bins")
            failed = True
    if not rows:
        fail("no runs listed")
        failed = True
    if not failed:
        print(f"PASS crossing_offsets: {len(rows)} runs, every case covers {args.bins} of {args.bins} bins")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bins", type=int, default=8)
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("runs")
    runs.add_argument("output")
    runs.add_argument("--case", dest="cases", action="append", default=[])
    runs.add_argument("--seeds", action="append", default=[])
    phases = commands.add_parser("phases")
    phases.add_argument("phases")
    judged = commands.add_parser("judge")
    judged.add_argument("runs")
    judged.add_argument("phases")
    judged.add_argument("folder")
    judged.add_argument("record")
    args = parser.parse_args()
    if args.command == "runs":
        return write_runs(args)
    if args.command == "phases":
        return predict(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
