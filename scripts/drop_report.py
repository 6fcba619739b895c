#!/usr/bin/env python3
"""Drop at each supply tap and at each macro's supply pins, from the drop analysis.

Reads the NET.voltage.csv files that the sign-off drop analysis writes and the routed
DEF. The taps are the analysis's ideal sources, so each tap is given the worst drop of
the pins nearer to it than to any other tap of its net. Exit 2 when an input is missing
or has a line that can't be read.
"""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
from collections import defaultdict

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("voltages", nargs="+", help="NET.voltage.csv of the drop analysis")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--run", help="report.json of the run, to confirm that it analysed this DEF")
    parser.add_argument("--macro", required=True, help="master name of the macros")
    parser.add_argument("--volts", type=float, required=True, help="supply of the analysis")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the workload's current")
    parser.add_argument("--aim-mv", type=float, default=10.8, help="aim per rail at the macro pins, at --scale")
    return parser.parse_args()


def read_def(path, master):
    """Special pins, the instances, the macros and the use of each special net."""
    pins = []
    instances = set()
    macros = []
    uses = {}
    section = None
    statement = ""
    units = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("PINS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "NETS":
                break
            elif words[:2] == ["END", section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                instances.add(words[1])
                if words[2:3] == [master]:
                    macros.append(words[1])
            elif section == "PINS":
                statement = line if words[0] == "-" else statement + line
                if line.rstrip().endswith(";") and "+ SPECIAL" in statement:
                    pins.append(parse_pin(statement, units))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    statement = words[1]
                use = re.search(r"\+ USE (\w+)", line)
                if use and statement not in uses:
                    uses[statement] = use.group(1)
    if units is None:
        raise InputError(f"{path} has no UNITS line")
    return pins, instances, macros, uses


def parse_pin(text, units):
    name = text.split()[1]
    net = re.search(r"\+ NET (\S+)", text)
    box = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) N\b", text)
    if not (net and box and place):
        raise InputError(f"special pin {name}: cannot read its net, layer box and north-facing place")
    x = (int(place.group(1)) + (int(box.group(2)) + int(box.group(4))) / 2) / units
    y = (int(place.group(2)) + (int(box.group(3)) + int(box.group(5))) / 2) / units
    return {"name": name, "net": net.group(1), "layer": box.group(1), "x": x, "y": y}


def read_voltages(path):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_HEADER:
            raise InputError(f"{path}: the header is not {','.join(VOLTAGE_HEADER)}")
        for row in reader:
            try:
                if len(row) != 6:
                    raise ValueError
                rows.append((row[0], row[1], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise InputError(f"{path}:{reader.line_num}: cannot read {','.join(row)!r}")
    if not rows:
        raise InputError(f"{path} has no pins")
    return rows


def check_run(report_path, def_path):
    try:
        with open(report_path) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"cannot read the inputs of {report_path}: {error}")
    recorded = inputs.get(os.path.relpath(def_path))
    if recorded is None:
        raise InputError(f"{report_path} did not read {def_path}")
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != recorded:
        raise InputError(f"{def_path} has changed since the run of {report_path}")


def report(arguments):
    if arguments.run:
        check_run(arguments.run, arguments.def_file)
    pins, instances, macros, uses = read_def(arguments.def_file, arguments.macro)
    if not macros:
        raise InputError(f"{arguments.def_file} places no {arguments.macro}")

    scale = arguments.scale
    macro_drop = {macro: {} for macro in macros}
    print(f"drop at the workload and at {scale:g} times, supply {arguments.volts:g} V")
    for path in arguments.voltages:
        net = os.path.basename(path).split(".")[0]
        if uses.get(net) not in ("POWER", "GROUND"):
            raise InputError(f"{path}: {net} is not a power or ground net of {arguments.def_file}")
        taps = sorted((pin for pin in pins if pin["net"] == net), key=lambda pin: pin["name"])
        if not taps:
            raise InputError(f"{net} has no taps in {arguments.def_file}")
        ground = uses[net] == "GROUND"

        # Worst drop of the pins nearest each tap, and at each macro
        worst_at_tap = {tap["name"]: (-1.0, None) for tap in taps}
        count_at_tap = defaultdict(int)
        worst = (-1.0, None)
        seen = set()
        for instance, terminal, x, y, volts in read_voltages(path):
            seen.add(instance)
            drop_mv = 1000.0 * (volts if ground else arguments.volts - volts)
            tap = min(taps, key=lambda entry: math.hypot(entry["x"] - x, entry["y"] - y))
            count_at_tap[tap["name"]] += 1
            place = (instance, terminal, x, y)
            if drop_mv > worst_at_tap[tap["name"]][0]:
                worst_at_tap[tap["name"]] = (drop_mv, place)
            if drop_mv > worst[0]:
                worst = (drop_mv, place)
            if instance in macro_drop and drop_mv > macro_drop[instance].get(net, (-1.0,))[0]:
                macro_drop[instance][net] = (drop_mv, terminal)

        # Every instance has a supply pin on each net, so one missing means lost lines.
        missing = instances - seen
        if missing:
            raise InputError(f"{path}: {len(missing)} instances of the DEF have no pin in the file, "
                             f"for example {min(missing)}")

        print(f"{net} ({uses[net].lower()}), worst {worst[0]:.2f} mV = {worst[0] / 10 / arguments.volts:.3f}% "
              f"at {worst[1][0]} {worst[1][1]} ({worst[1][2]:.1f}, {worst[1][3]:.1f})")
        print(f"  {'tap':<10} {'layer':<10} {'x um':>8} {'y um':>8} {'pins':>7} {'mV':>6} {f'x{scale:g} mV':>8}  worst pin")
        for tap in taps:
            drop_mv, place = worst_at_tap[tap["name"]]
            if place is None:
                raise InputError(f"{path}: no pin lies nearest tap {tap['name']}")
            print(f"  {tap['name']:<10} {tap['layer']:<10} {tap['x']:8.2f} {tap['y']:8.2f} {count_at_tap[tap['name']]:7d} "
                  f"{drop_mv:6.2f} {drop_mv * scale:8.2f}  {place[0]} ({place[2]:.1f}, {place[3]:.1f})")

    # Macros, worst pin per rail; the two rails' drops add
    nets = [os.path.basename(path).split(".")[0] for path in arguments.voltages]
    print(f"macros, worst supply pin per rail, aim {arguments.aim_mv:g} mV per rail at {scale:g} times")
    print(f"  {'macro':<30} " + " ".join(f"{net + ' mV':>8} {f'x{scale:g}':>6}" for net in nets)
          + f" {'both':>6} {f'x{scale:g}':>6}")
    above = 0
    by_number = lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]
    for macro in sorted(macros, key=by_number):
        figures = []
        for net in nets:
            if net not in macro_drop[macro]:
                raise InputError(f"{macro} has no supply pin of {net} in the drop analysis")
            drop_mv = macro_drop[macro][net][0]
            above += drop_mv * scale > arguments.aim_mv
            figures.append(drop_mv)
        print(f"  {macro:<30} " + " ".join(f"{value:8.2f} {value * scale:6.2f}" for value in figures)
              + f" {sum(figures):6.2f} {sum(figures) * scale:6.2f}")
    worst_macro = max(value[0] for drops in macro_drop.values() for value in drops.values())
    print(f"worst macro pin {worst_macro:.2f} mV, {worst_macro * scale:.2f} mV at {scale:g} times; "
          f"{above} of {len(macros) * len(nets)} macro rails above the aim")


def main():
    arguments = parse_arguments()
    try:
        report(arguments)
    except InputError as error:
        print(f"drop report: ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
