#!/usr/bin/env python3
"""Flow slack against sign-off slack on every endpoint near its margin."""

import argparse
import csv
import statistics
import sys
from pathlib import Path

from timing_correlation import CHECKS, MODES, InputError, keep_worst, number, read_signoff


def read_flow(path):
    """Margin, range and listing limit, and worst slack by endpoint, for each mode and side."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    margins = {}
    slacks = {}
    listed = {}
    counts = {}
    ended = False
    with path.open() as lines:
        for number_of_line, line in enumerate(lines, 1):
            where = f"{path}:{number_of_line}"
            if ended:
                raise InputError(f"{where}: line after the end line")
            fields = line.rstrip("\n").split("\t")
            key = tuple(fields[1:3])
            if fields[0] == "margin" and len(fields) == 6 and fields[1] in MODES and fields[2] in CHECKS:
                margins[key] = tuple(number(field, where) for field in fields[3:])
                slacks[key] = {}
                listed[key] = 0
            elif fields[0] == "slack" and len(fields) == 6 and key in margins and key not in counts:
                keep_worst(slacks[key], fields[5], number(fields[4], where))
                listed[key] += 1
            elif fields[0] == "count" and len(fields) == 4 and key in margins and fields[3].isdigit():
                counts[key] = int(fields[3])
            elif fields == ["end"]:
                ended = True
            else:
                raise InputError(f"{where}: unparsed line '{line.strip()}'")
    if not ended:
        raise InputError(f"{path}: no end line, the file is cut short")
    for mode in MODES:
        for side in CHECKS:
            if (mode, side) not in counts:
                raise InputError(f"{path}: no {side} endpoints or count in mode {mode}")
            if counts[mode, side] != listed[mode, side]:
                raise InputError(f"{path}: {listed[mode, side]} {side} path ends in mode {mode}, "
                                 f"the count line gives {counts[mode, side]}")
    return margins, slacks


def compare(margins, flow, signoff):
    rows = []
    summary = {}
    failures = []
    for mode in MODES:
        for side in CHECKS:
            check = f"{mode} {CHECKS[side]}"
            margin, near_range, limit = margins[mode, side]
            ours = flow[mode, side]
            theirs = signoff[mode, side]

            # Both sides must time the same endpoints.
            untimed = sorted(name for name in ours if name not in theirs)
            if untimed:
                raise InputError(f"{check}: {len(untimed)} endpoints that the sign-off does not time, first {untimed[0]}")
            top = margin + near_range
            near = {name for name, slack in ours.items() if slack <= top}
            near |= {name for name, slack in theirs.items() if slack <= top}
            unlisted = sorted((name for name in near if name not in ours), key=theirs.get)
            if unlisted:
                raise InputError(f"{check}: {len(unlisted)} endpoints near the margin at the sign-off have no flow "
                                 f"slack up to {limit:.3f} ns, first {unlisted[0]} at {theirs[unlisted[0]]:+.3f} ns")

            differences = []
            for name in sorted(near, key=lambda name: (theirs[name], name)):
                difference = ours[name] - theirs[name]
                differences.append(difference)
                rows.append((mode, CHECKS[side], name, ours[name], theirs[name], difference, margin))
                if theirs[name] < 0:
                    failures.append((check, name, ours[name], theirs[name]))
            summary[mode, side] = (margin, len(near), sum(slack <= top for slack in ours.values()),
                                   sum(slack <= top for slack in theirs.values()),
                                   statistics.mean(differences) if differences else None,
                                   max(differences) if differences else None,
                                   sum(difference > margin for difference in differences),
                                   sum(theirs[name] < 0 for name in near), near_range)
    return rows, summary, failures


def signed(value, width):
    return f"{'-':>{width}}" if value is None else f"{value:+{width}.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, required=True, help="flow.tsv of flow/near_margin.tcl")
    parser.add_argument("--signoff", type=Path, required=True, help="folder of a sign-off run with its slack item")
    parser.add_argument("--out", type=Path, required=True, help="table of every endpoint compared")
    arguments = parser.parse_args()

    try:
        margins, flow = read_flow(arguments.flow)
        signoff = read_signoff(arguments.signoff)
        rows, summary, failures = compare(margins, flow, signoff)
    except (InputError, OSError) as error:
        print(f"timing near margin: FAIL, {error}")
        return 2

    with arguments.out.open("w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(["mode", "check", "endpoint", "flow_ns", "signoff_ns", "flow_minus_signoff_ns", "margin_ns"])
        for mode, check, name, ours, theirs, difference, margin in rows:
            writer.writerow([mode, check, name, f"{ours:.4f}", f"{theirs:.4f}", f"{difference:+.4f}", f"{margin:.3f}"])

    print(f"{'mode':6} {'check':6} {'margin':>6} {'ends':>5} {'flow':>5} {'sign-off':>8} "
          f"{'mean':>7} {'most':>7} {'over margin':>11} {'below zero':>10}")
    for (mode, side), (margin, size, ours, theirs, mean, most, over, negative, _) in summary.items():
        print(f"{mode:6} {CHECKS[side]:6} {margin:6.3f} {size:5d} {ours:5d} {theirs:8d} "
              f"{signed(mean, 7)} {signed(most, 7)} {over:11d} {negative:10d}")
    for check, name, ours, theirs in failures:
        print(f"timing near margin: FAIL, {check} {name}: sign-off {theirs:+.3f} ns, flow {ours:+.3f} ns")
    for side in CHECKS:
        compared = sum(summary[mode, side][1] for mode in MODES)
        over = sum(summary[mode, side][6] for mode in MODES)
        near_range = max(summary[mode, side][8] for mode in MODES)
        print(f"timing near margin {CHECKS[side]}: {compared} endpoints within {near_range:.2f} ns of the margin or below it, "
              f"{over} that the flow reads better by more than the margin")
    print(f"timing near margin: {len(rows)} endpoint rows in {arguments.out}, "
          f"{len(failures)} below zero at the sign-off")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
