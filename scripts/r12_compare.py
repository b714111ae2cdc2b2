#!/usr/bin/env python3
"""Workload traces of two RTL versions: export words, proposals and APB reads"""

import argparse
import re
import sys

COLUMNS = ["cycle", "feq_ready", "cov_valid", "cov_data", "cov_group", "cov_last", "swap_valid", "swap_data",
           "apb_prdata", "apb_pready", "apb_pslverr"]
BIT = re.compile(r"[01xz]$")
# window of a proposal's arrival against the reference's
EARLIEST = -2
LATEST = 1


class TraceError(Exception):
    pass


def hex_field(width):
    return re.compile(r"[0-9a-fxz]{%d}$" % width)


FORMATS = {
    "feq_ready": BIT,
    "cov_valid": BIT,
    "cov_data": hex_field(16),
    "cov_group": hex_field(2),
    "cov_last": BIT,
    "swap_valid": BIT,
    "swap_data": hex_field(8),
    "apb_prdata": hex_field(8),
    "apb_pready": BIT,
    "apb_pslverr": BIT,
}


def read_trace(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TraceError(f"no trace {path}: {error.strerror}")
    if not lines:
        raise TraceError(f"{path} is empty")
    if lines[0].split() != COLUMNS:
        raise TraceError(f"{path}: the header is not the workload trace's")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(COLUMNS) or not fields[0].isdigit():
            raise TraceError(f"{path} line {number} is not parsed: {line!r}")
        row = dict(zip(COLUMNS, fields))
        row["cycle"] = int(row["cycle"])
        if row["cycle"] != len(rows) + 1:
            raise TraceError(f"{path} line {number}: cycle {row['cycle']}, expected {len(rows) + 1}")
        for column, pattern in FORMATS.items():
            if not pattern.match(row[column]):
                raise TraceError(f"{path} line {number} is not parsed: {column} {row[column]!r}")
        if row["cov_valid"] == "1" and re.search("[xz]", row["cov_data"] + row["cov_group"] + row["cov_last"]):
            raise TraceError(f"{path} cycle {row['cycle']}: an export word with unknown bits")
        if row["swap_valid"] == "1" and re.search("[xz]", row["swap_data"]):
            raise TraceError(f"{path} cycle {row['cycle']}: a proposal with unknown bits")
        rows.append(row)
    if not rows:
        raise TraceError(f"{path} holds no cycle")
    return rows


# an unknown cov_valid differs from a known one
def export_word(row):
    if row["cov_valid"] != "1":
        return row["cov_valid"]
    return (row["cov_data"], row["cov_group"], row["cov_last"])


# swap_ready is held high, so every cycle with swap_valid takes one proposal
def proposals(rows):
    return [(row["cycle"], row["swap_data"]) for row in rows if row["swap_valid"] == "1"]


# apb_pready is high for one pclk cycle, which the clk trace sees two or three times
def transfer_ends(path, rows):
    ends = []
    previous = "0"
    for row in rows:
        if row["apb_pready"] == "1":
            value = (row["apb_prdata"], row["apb_pslverr"])
            if previous == "0":
                ends.append((row["cycle"], value))
            elif ends[-1][1] != value:
                raise TraceError(f"{path} cycle {row['cycle']}: read data changed while apb_pready was high")
        previous = row["apb_pready"]
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("trace")
    parser.add_argument("least_cycles", type=int)
    arguments = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL r12_compare: {text}")

    try:
        reference = read_trace(arguments.reference)
        trace = read_trace(arguments.trace)
        reference_ends = transfer_ends(arguments.reference, reference)
        trace_ends = transfer_ends(arguments.trace, trace)
    except TraceError as error:
        fail(str(error))
        return 1

    names = [arguments.reference.split("/")[-1], arguments.trace.split("/")[-1]]
    print(f"r12_compare: {names[0]} {len(reference)} cycles, {names[1]} {len(trace)} cycles")
    for name, rows in zip(names, (reference, trace)):
        if len(rows) < arguments.least_cycles:
            fail(f"{name} records only {len(rows)} cycles, at least {arguments.least_cycles} expected")

    # export words, cycle for cycle
    shown = 0
    export_differences = 0
    words = [0, 0]
    for index in range(max(len(reference), len(trace))):
        expected = export_word(reference[index]) if index < len(reference) else "0"
        seen = export_word(trace[index]) if index < len(trace) else "0"
        words[0] += isinstance(expected, tuple)
        words[1] += isinstance(seen, tuple)
        if expected != seen:
            export_differences += 1
            if shown < 10:
                print(f"cycle {index + 1}: export {seen}, reference {expected}")
                shown += 1
    print(f"r12_compare: export words {words[0]} and {words[1]}, {export_differences} cycles differ")
    if export_differences:
        fail(f"export words differ in {export_differences} cycles")

    # proposals as an ordered list
    reference_proposals = proposals(reference)
    trace_proposals = proposals(trace)
    shifts = {}
    proposal_differences = 0
    for position, (expected, seen) in enumerate(zip(reference_proposals, trace_proposals)):
        shift = seen[0] - expected[0]
        shifts[shift] = shifts.get(shift, 0) + 1
        if seen[1] != expected[1] or not EARLIEST <= shift <= LATEST:
            proposal_differences += 1
            if proposal_differences <= 10:
                print(f"proposal {position}: {seen[1]} at cycle {seen[0]}, reference {expected[1]} at cycle {expected[0]}")
    shift_text = ", ".join(f"{count} at {shift:+d}" for shift, count in sorted(shifts.items()))
    print(f"r12_compare: proposals {len(reference_proposals)} and {len(trace_proposals)}, cycle shifts {shift_text or 'none'}")
    if proposal_differences:
        fail(f"{proposal_differences} proposals differ in word or arrive outside {EARLIEST:+d} to {LATEST:+d} cycles")
    if len(reference_proposals) != len(trace_proposals):
        fail(f"{len(trace_proposals)} proposals against {len(reference_proposals)} in the reference")

    # APB transfer ends as a list
    apb_differences = 0
    for position, (expected, seen) in enumerate(zip(reference_ends, trace_ends)):
        if expected[1] != seen[1]:
            apb_differences += 1
            if apb_differences <= 10:
                print(f"APB transfer {position}: prdata {seen[1][0]} error {seen[1][1]} at cycle {seen[0]}, "
                      f"reference {expected[1][0]} error {expected[1][1]} at cycle {expected[0]}")
    latest_end = max((abs(seen[0] - expected[0]) for expected, seen in zip(reference_ends, trace_ends)), default=0)
    print(f"r12_compare: APB transfers {len(reference_ends)} and {len(trace_ends)}, ends up to {latest_end} cycles apart")
    if apb_differences:
        fail(f"{apb_differences} APB transfers end with other read data or error bits")
    if len(reference_ends) != len(trace_ends):
        fail(f"{len(trace_ends)} APB transfers against {len(reference_ends)} in the reference")

    # a handshake bit unknown where the reference's is known
    for column in ("swap_valid", "apb_pready"):
        unknown = [seen["cycle"] for expected, seen in zip(reference, trace)
                   if seen[column] in "xz" and expected[column] in "01"]
        if unknown:
            fail(f"{column} unknown in {len(unknown)} cycles from cycle {unknown[0]}, known in the reference")

    feq_differences = sum(1 for expected, seen in zip(reference, trace) if expected["feq_ready"] != seen["feq_ready"])
    print(f"r12_compare: feq_ready differs in {feq_differences} cycles (not judged)")

    if min(words) == 0 or not min(reference_proposals, trace_proposals) or not min(reference_ends, trace_ends):
        fail("a trace has no export word, proposal or APB transfer to compare")
    if failures:
        return 1
    print(f"PASS r12_compare: {words[0]} export words equal cycle for cycle, {len(reference_proposals)} proposals "
          f"and {len(reference_ends)} APB transfer ends equal as lists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
