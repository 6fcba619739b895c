#!/usr/bin/env python3
"""Flow slack against sign-off slack on the worst endpoints, and clock arrivals of the clock stage against the routed design."""

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

MODES = ("func", "bist", "shift")
CORNERS = {"max": "slow_1p08V_125C", "min": "fast_1p32V_m40C"}
CHECKS = {"max": "setup", "min": "hold"}


class InputError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


def keep_worst(table, key, slack):
    if key not in table or slack < table[key]:
        table[key] = slack


def read_flow(path):
    """Worst slack by mode, side and endpoint; branch medians; macro advances."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    slacks = {(mode, side): {} for mode in MODES for side in CHECKS}
    branches = {}
    advances = {"slow": {}, "fast": {}}
    with path.open() as lines:
        for number_of_line, line in enumerate(lines, 1):
            where = f"{path}:{number_of_line}"
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) == 6 and (fields[1], fields[2]) in slacks:
                keep_worst(slacks[fields[1], fields[2]], fields[5], number(fields[4], where))
            elif fields[0] == "branch" and len(fields) == 4:
                branches[fields[1]] = number(fields[2], where)
            elif fields[0] == "advance" and len(fields) == 4 and fields[1] in advances:
                advances[fields[1]][fields[2]] = number(fields[3], where)
            else:
                raise InputError(f"{where}: unparsed line '{line.strip()}'")
    for key, table in slacks.items():
        if not table:
            raise InputError(f"{path}: no {key[1]} endpoints in mode {key[0]}")
    if not branches or not advances["slow"] or not advances["fast"]:
        raise InputError(f"{path}: no branch or macro advance lines")
    return slacks, branches, advances


def read_signoff(folder):
    """Worst slack by mode, side and endpoint from the sign-off's per-endpoint facts."""
    slacks = {}
    for mode in MODES:
        for side, corner in CORNERS.items():
            path = folder / "timing" / mode / corner / "sta.tsv"
            if not path.is_file():
                raise InputError(f"{path}: missing")
            table = {}
            worst = None
            ended = False
            with path.open() as lines:
                for number_of_line, line in enumerate(lines, 1):
                    fields = line.rstrip("\n").split("\t")
                    where = f"{path}:{number_of_line}"
                    ended = fields == ["end"]
                    if fields[0] == "slack":
                        if len(fields) != 7 or fields[1] not in CHECKS:
                            raise InputError(f"{where}: unparsed slack line '{line.strip()}'")
                        if fields[1] == side:
                            keep_worst(table, fields[5], number(fields[4], where))
                    elif fields[0] == "worst":
                        if len(fields) != 3:
                            raise InputError(f"{where}: unparsed worst line '{line.strip()}'")
                        if fields[1] == side:
                            worst = number(fields[2], where)
            if worst is None or not table:
                raise InputError(f"{path}: no worst {side} slack or no endpoints, the file is incomplete")
            if not ended:
                raise InputError(f"{path}: no end line, the file is cut short")
            if abs(min(table.values()) - worst) > 1e-5:
                raise InputError(f"{path}: worst {side} slack {worst} is not that of its endpoints {min(table.values())}")
            slacks[mode, side] = table
    return slacks


def read_clock_stage(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    branches = {}
    advance = None
    for line in path.read_text().splitlines():
        found = re.match(r"cts: branch (clk_(?!macros_)\S+)\s+median (?:register )?arrival (-?[0-9.]+) ns at the slow corner", line)
        if found:
            branches[found[1]] = float(found[2])
        found = re.match(r"cts: macro clock advance (-?[0-9.]+) to (-?[0-9.]+) ns at the slow corner", line)
        if found:
            advance = (float(found[1]), float(found[2]))
    if not branches or advance is None:
        raise InputError(f"{path}: no branch arrivals or macro clock advance of the clock stage")
    return branches, advance


def read_clock_report(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    advances = {}
    for line in path.read_text().splitlines():
        found = re.match(r"clock report \S+ (slow|fast): macro clock advance (-?[0-9.]+) to (-?[0-9.]+) ns", line)
        if found:
            advances[found[1]] = (float(found[2]), float(found[3]))
    if set(advances) != {"slow", "fast"}:
        raise InputError(f"{path}: no macro clock advance at both corners")
    return advances


def correlate(flow, signoff, count):
    rows = []
    summary = {}
    for mode in MODES:
        for side in CHECKS:
            ours = flow[mode, side]
            theirs = signoff[mode, side]
            worst_ours = sorted(ours, key=ours.get)[:count]
            worst_theirs = sorted(theirs, key=theirs.get)[:count]
            union = sorted(set(worst_ours) | set(worst_theirs), key=lambda name: (theirs[name], name) if name in theirs else (ours[name], name))
            missing = [name for name in union if name not in ours or name not in theirs]
            if missing:
                raise InputError(f"{mode} {CHECKS[side]}: {len(missing)} endpoints timed on one side only, "
                                 f"first {missing[0]}")
            differences = []
            for name in union:
                difference = ours[name] - theirs[name]
                differences.append(difference)
                rows.append((mode, CHECKS[side], name, ours[name], theirs[name], difference,
                             "flow" if name in worst_ours else "", "sign-off" if name in worst_theirs else ""))
            summary[mode, side] = (len(union), min(ours.values()), min(theirs.values()), min(differences),
                                   max(differences), statistics.mean(differences))
    return rows, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, required=True, help="flow.tsv of flow/timing_correlation.tcl")
    parser.add_argument("--signoff", type=Path, required=True, help="folder of a sign-off run with its slack item")
    parser.add_argument("--cts-log", type=Path, required=True, help="log of the clock stage")
    parser.add_argument("--clock-report", type=Path, required=True, help="lines of make clock-report")
    parser.add_argument("--count", type=int, default=100, help="worst endpoints taken from each side")
    parser.add_argument("--out", type=Path, required=True, help="table of every endpoint of the union")
    arguments = parser.parse_args()

    try:
        flow, routed_branches, routed_advances = read_flow(arguments.flow)
        signoff = read_signoff(arguments.signoff)
        stage_branches, stage_advance = read_clock_stage(arguments.cts_log)
        report_advances = read_clock_report(arguments.clock_report)
        rows, summary = correlate(flow, signoff, arguments.count)
        missing = [name for name in stage_branches if name not in routed_branches]
        if missing:
            raise InputError(f"{arguments.flow}: no routed arrival for the clock stage's branch {missing[0]}")
    except (InputError, OSError) as error:
        print(f"timing correlation: FAIL, {error}")
        return 2

    with arguments.out.open("w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(["mode", "check", "endpoint", "flow_ns", "signoff_ns", "flow_minus_signoff_ns",
                         "flow_worst", "signoff_worst"])
        for mode, check, name, ours, theirs, difference, in_ours, in_theirs in rows:
            writer.writerow([mode, check, name, f"{ours:.4f}", f"{theirs:.4f}", f"{difference:+.4f}", in_ours, in_theirs])

    print(f"{'mode':6} {'check':6} {'ends':>5} {'flow worst':>11} {'sign-off':>9} "
          f"{'difference, least':>18} {'most':>7} {'mean':>7}")
    for (mode, side), (size, ours, theirs, least, most, mean) in summary.items():
        print(f"{mode:6} {CHECKS[side]:6} {size:5d} {ours:+11.3f} {theirs:+9.3f} {least:+18.3f} {most:+7.3f} {mean:+7.3f}")
    for side in CHECKS:
        most = max(summary[mode, side][4] for mode in MODES)
        print(f"timing correlation {CHECKS[side]}: the flow reads at most {most:+.3f} ns against the sign-off "
              f"over the worst {arguments.count} endpoints of each side")

    print(f"\n{'branch':16} {'clock stage':>12} {'routed':>8} {'difference':>11}")
    for name in sorted(stage_branches):
        difference = stage_branches[name] - routed_branches[name]
        print(f"{name:16} {stage_branches[name]:12.3f} {routed_branches[name]:8.3f} {difference:+11.3f}")
    routed_slow = (min(routed_advances["slow"].values()), max(routed_advances["slow"].values()))
    print(f"macro clock advance, slow: clock stage {stage_advance[0]:.3f} to {stage_advance[1]:.3f} ns, "
          f"clock report {report_advances['slow'][0]:.3f} to {report_advances['slow'][1]:.3f} ns, "
          f"routed here {routed_slow[0]:.3f} to {routed_slow[1]:.3f} ns")
    print(f"macro clock advance, fast: clock report {report_advances['fast'][0]:.3f} to "
          f"{report_advances['fast'][1]:.3f} ns")
    print(f"timing correlation: {len(rows)} endpoint rows in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
