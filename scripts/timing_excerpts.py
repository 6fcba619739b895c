#!/usr/bin/env python3
"""Worst paths of a sign-off run with every pin, and the clock report's summary, as a text file to keep with a release.

Exit 2 when a report is missing or has a line that can't be read.
"""

import argparse
import hashlib
import json
import os
import re
import sys

MODES = ("func", "bist", "shift")
CHECKS = (("setup", "slow_1p08V_125C", "max"), ("hold", "fast_1p32V_m40C", "min"))
PATHS = 3

NUMBER = r"-?\d+(?:\.\d+)?"
TIMING_LINE = re.compile(rf"^\s*(?P<numbers>(?:{NUMBER}\s+)+)(?:[v^]\s+)?(?P<description>\S.*)$")
SUMMARY_LINE = re.compile(rf"^\s*(?P<value>{NUMBER})\s+(?P<what>data required time|data arrival time)$")
SLACK_LINE = re.compile(rf"^\s*(?P<value>{NUMBER})\s+slack \((?P<status>MET|VIOLATED)\)$")
COLUMNS = ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]
CLOCK_REPORT_LINES = [
    re.compile(r"^clock report \S+: wires from extracted \(.*\)$"),
    re.compile(r"^clock report \S+ \S+: \d+ registers at \d+ to \d+ levels, .*nets above the leaf level$"),
    re.compile(rf"^clock report \S+ \S+ (slow|fast): insertion at the registers {NUMBER} to {NUMBER} ns, skew {NUMBER} ns.*$"),
    re.compile(rf"^clock report \S+ (slow|fast): macro clock advance {NUMBER} to {NUMBER} ns$"),
    re.compile(rf"^clock report \S+ \S+: largest clock pin slew {NUMBER} ns at \S+$"),
    re.compile(rf"^clock report \S+ \S+: clock network {NUMBER} mW of {NUMBER} mW.*$"),
    re.compile(r"^clock report \S+: \d+ hold cells$"),
    re.compile(r"^clock report \S+: hold cells \S.*\S\s+\d+$"),
    re.compile(r"^clock report \S+: hold cell pair \S.* -> \S.*\S\s+\d+$"),
]


class InputError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="output folder of a signoff run")
    parser.add_argument("--name", required=True, help="run name for the first line, e.g. rl-1")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout that the run read")
    parser.add_argument("--clock-report", required=True, help="lines of make clock-report on the same layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_paths(path, path_type):
    """Each path of a timing report as all its lines, with its slack, group and end points.

    Every timing line must add its delay to the time above it, and the data path must end
    at the endpoint, so a path with a line missing is refused.
    """
    paths = []
    current = None
    for number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{number}"
        stripped = line.strip()
        if line.startswith("Startpoint: "):
            if current is not None:
                raise InputError(f"{where}: a path starts before the last one has a slack")
            current = {"lines": [line], "start": line.split()[1], "section": "header", "summary": [],
                       "time": None, "last_pin": None, "start_seen": False}
            continue
        if current is None:
            if stripped:
                raise InputError(f"{where}: line outside a path: {stripped[:60]}")
            continue

        current["lines"].append(line)
        section = current["section"]
        if line.startswith("Endpoint: ") and section == "header":
            current["end"] = line.split()[1]
        elif stripped.startswith("(") and stripped.endswith(")") and section == "header":
            pass
        elif line.startswith("Path Group: ") and section == "header":
            current["group"] = line[len("Path Group: "):]
        elif line.startswith("Path Type: ") and section == "header":
            if line.split()[2] != path_type:
                raise InputError(f"{where}: path type {line.split()[2]} in a report of {path_type} paths")
        elif stripped.split() == COLUMNS and section == "header":
            current["section"] = "launch"
        elif not stripped or set(stripped) == {"-"}:
            continue
        elif SLACK_LINE.match(line):
            if section != "summary" or len(current["summary"]) != 2:
                raise InputError(f"{where}: slack before the required and arrival times")
            current["slack"] = float(SLACK_LINE.match(line)["value"])
            current["status"] = SLACK_LINE.match(line)["status"]
            paths.append(close_path(current, where, path_type))
            current = None
        elif SUMMARY_LINE.match(line):
            match = SUMMARY_LINE.match(line)
            value = float(match["value"])
            if section in ("launch", "capture") and current["time"] is None:
                raise InputError(f"{where}: {match['what']} with no path above it")
            if section in ("launch", "capture") and abs(value - current["time"]) > 1e-4:
                raise InputError(f"{where}: {match['what']} {value} is not the time of the line above it")
            if section == "launch" and match["what"] == "data arrival time":
                pin = current["last_pin"]
                if pin is None or not (pin == current["end"] or pin.startswith(current["end"] + "/")):
                    raise InputError(f"{where}: the data path ends at {pin}, not at {current['end']}")
                if not current["start_seen"]:
                    raise InputError(f"{where}: the data path does not pass {current['start']}")
                current["arrival"] = value
                current["section"] = "capture"
                current["time"] = None
            elif section == "capture" and match["what"] == "data required time":
                current["required"] = value
                current["section"] = "summary"
            elif section == "summary":
                current["summary"].append((match["what"], value))
            else:
                raise InputError(f"{where}: {match['what']} out of order")
        elif TIMING_LINE.match(line) and section in ("launch", "capture"):
            match = TIMING_LINE.match(line)
            numbers = [float(item) for item in match["numbers"].split()]
            if not 2 <= len(numbers) <= 5:
                raise InputError(f"{where}: {len(numbers)} figures on a timing line")
            delay, time = numbers[-2:]
            expected = delay if current["time"] is None else current["time"] + delay
            if abs(time - expected) > 2e-4:
                raise InputError(f"{where}: time {time} is not the last time plus the delay {delay}")
            current["time"] = time
            pin = match["description"].split(" (")[0]
            if "/" in pin or match["description"].endswith((" (in)", " (out)")):
                current["last_pin"] = pin
                if section == "launch" and (pin == current["start"] or pin.startswith(current["start"] + "/")):
                    current["start_seen"] = True
        else:
            raise InputError(f"{where}: line not understood: {stripped[:60]}")
    if current is not None:
        raise InputError(f"{path}: the last path has no slack, so the report is cut short")
    if not paths:
        raise InputError(f"{path} holds no path")
    return paths


def close_path(path, where, path_type):
    for field in ("end", "group", "arrival", "required"):
        if field not in path:
            raise InputError(f"{where}: path from {path['start']} has no {field}")
    summary = dict(path["summary"])
    if abs(summary.get("data required time", float("nan")) - path["required"]) > 1e-4 \
            or abs(summary.get("data arrival time", float("nan")) + path["arrival"]) > 1e-4:
        raise InputError(f"{where}: the summary of the path from {path['start']} does not repeat its times")
    slack = path["required"] - path["arrival"] if path_type == "max" else path["arrival"] - path["required"]
    if abs(slack - path["slack"]) > 2e-4:
        raise InputError(f"{where}: slack {path['slack']} of the path from {path['start']} is not "
                         f"the difference of its times ({slack:.4f})")
    return path


def read_clock_report(path):
    lines = [line for line in read_lines(path) if line.startswith("clock report")]
    if not lines:
        raise InputError(f"{path} has no clock report lines")
    for line in lines:
        if not any(pattern.match(line) for pattern in CLOCK_REPORT_LINES):
            raise InputError(f"{path}: clock report line not understood: {line[:80]}")
    for clock in ("clk", "pclk"):
        for corner in ("slow", "fast"):
            if not any(line.split()[3:5] == [clock, corner + ":"] for line in lines):
                raise InputError(f"{path} gives no insertion of {clock} at the {corner} corner")
    return lines


def sha256_of(path):
    try:
        with open(path, "rb") as handle:
            return hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def excerpts(arguments):
    report = os.path.join(arguments.run, "report.json")
    try:
        with open(report) as handle:
            run = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {report}: {error}")
    figures = run.get("figures", {})
    # The DEF given must equal one of the run's inputs. A run that reads more than one final
    # DEF (an ECO's layout and its frozen start) keeps a copy of the layout it judged in
    # its layout folder, and the DEF given must equal that copy.
    finals = {name: digest for name, digest in run.get("inputs", {}).items() if name.endswith("final.def")}
    digest = sha256_of(arguments.def_file)
    if digest not in finals.values():
        listed = ", ".join(f"{name} {value[:12]}" for name, value in sorted(finals.items()))
        raise InputError(f"{arguments.def_file} ({digest[:12]}) is none of the final DEF files that "
                         f"the run read ({listed or 'none'})")
    if len(finals) > 1:
        judged = sha256_of(os.path.join(arguments.run, "layout", "final.def"))
        if digest != judged:
            raise InputError(f"{arguments.def_file} is not the layout that the run judged "
                             f"({digest[:12]} against {judged[:12]} in its layout folder)")

    kind = "release run" if run.get("release") else "sign-off run"
    text = [f"Timing of {kind} {arguments.name}: verdict {run.get('verdict', 'missing')}, "
            f"final DEF {digest[:12]}, the {PATHS} worst paths per mode"]
    for mode in MODES:
        for check, corner, path_type in CHECKS:
            path = os.path.join(arguments.run, "timing", mode, corner, f"{check}.rpt")
            paths = sorted(read_paths(path, path_type), key=lambda item: item["slack"])
            figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
            if figure is None:
                raise InputError(f"{report} has no {check} slack for {mode} at {corner}")
            if abs(round(figure, 4) - paths[0]["slack"]) > 1.5e-4:
                raise InputError(f"{path}: worst slack {paths[0]['slack']} differs from the run's {figure}")
            text.append("")
            text.append(f"== {mode}, {corner}, {check}: worst slack {figure:.4f} ns")
            for rank, item in enumerate(paths[:PATHS], 1):
                text.append("")
                text.append(f"-- {rank}. slack {item['slack']:.4f} ns ({item['status']}), group {item['group']}")
                text.extend(item["lines"])

    clock_lines = read_clock_report(arguments.clock_report)
    text.append("")
    text.append("== clock report")
    text.extend(clock_lines)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"timing excerpts of {arguments.name}: {arguments.out}, {len(text)} lines")


def main():
    arguments = parse_arguments()
    try:
        excerpts(arguments)
    except InputError as error:
        print(f"timing excerpts: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
