#!/usr/bin/env python3
"""Current, drop and electromigration at each supply tap, from the drop analysis.

A tap's region is the set of supply pins of its net that lie nearer to it than to any
other tap of that net. Exit 1 when a tap's figure misses its limit, 2 when an input is
missing or has a line that can't be read.
"""

import argparse
import json
import math
import os
import sys
from collections import defaultdict

import drop_report
import em_check

InputError = (drop_report.InputError, em_check.InputError)

# share of the workload's supply current that the tap currents may miss
BALANCE = 0.01


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--voltage", action="append", required=True, help="NET.voltage.csv of the drop analysis")
    parser.add_argument("--current", action="append", required=True, help="NET.current.csv of the drop analysis")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--run", required=True, help="report.json of the run that wrote the files")
    parser.add_argument("--volts", type=float, required=True, help="supply of the analysis")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the workload's current")
    parser.add_argument("--allowed", type=float, default=0.70, help="share of the DC limit")
    parser.add_argument("--drop-limit-mv", type=float, default=21.6, help="drop per rail at --scale")
    return parser.parse_args()


def net_of(path):
    return os.path.basename(path).split(".")[0]


def run_power(path):
    try:
        with open(path) as handle:
            return float(json.load(handle)["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise em_check.InputError(f"cannot read power_mw from {path}: {error}")


def label(tap, taps):
    """Edge and quarter of a tap, from its place among the net's taps."""
    middle_x = sum(entry["x"] for entry in taps) / len(taps)
    middle_y = sum(entry["y"] for entry in taps) / len(taps)
    edge = "north" if tap["y"] > middle_y else "south"
    return edge, "3W/4" if tap["x"] > middle_x else "W/4"


def region_drops(path, net, ground, taps, instances, volts):
    """Pin count and worst drop of the region of each tap."""
    worst = {tap["name"]: (-1.0, None) for tap in taps}
    count = defaultdict(int)
    seen = set()
    for instance, terminal, x, y, voltage in drop_report.read_voltages(path):
        seen.add(instance)
        drop_mv = 1000.0 * (voltage if ground else volts - voltage)
        tap = min(taps, key=lambda entry: math.hypot(entry["x"] - x, entry["y"] - y))
        count[tap["name"]] += 1
        if drop_mv > worst[tap["name"]][0]:
            worst[tap["name"]] = (drop_mv, f"{instance} ({x:.1f}, {y:.1f})")

    # Every instance has a supply pin on each net, so one missing means lost lines.
    missing = instances - seen
    if missing:
        raise em_check.InputError(f"{path}: {len(missing)} instances of the DEF have no {net} pin in the file, "
                                  f"for example {min(missing)}")
    for tap in taps:
        if worst[tap["name"]][1] is None:
            raise em_check.InputError(f"{path}: no pin lies nearest tap {tap['name']}")
    return count, worst


def tap_currents(path, net, taps, vias, layers, scale):
    """Current out of each tap, and the worst electromigration under it."""
    order = list(layers)
    position = {name: number for number, name in enumerate(order)}

    def limit(layer):
        if layers.get(layer, {}).get("limit") is None:
            raise em_check.InputError(f"the technology LEF gives no DC limit for {layer}")
        return layers[layer]["limit"]

    # The net's metal and vias
    metal = defaultdict(em_check.RectIndex)
    for rect, shape in net["wires"]:
        metal[rect[0]].add(rect, shape)
    cuts = defaultdict(em_check.RectIndex)
    placed = []
    for name, (x, y) in net["vias"]:
        if name not in vias:
            raise em_check.InputError(f"via {name} of {net['name']} is not defined in the DEF")
        via = vias[name]
        pads = [(layer, x + ax, y + ay, x + bx, y + by) for layer, ax, ay, bx, by in via["pads"]]
        for pad in pads:
            metal[pad[0]].add(pad, "via pad")
        footprint = (via["cut"], min(pad[1] for pad in pads), min(pad[2] for pad in pads),
                     max(pad[3] for pad in pads), max(pad[4] for pad in pads))
        cuts[via["cut"]].add(footprint, len(placed))
        placed.append({"name": name, "at": (x, y), "cut": via["cut"], "cuts": via["cuts"], "current": 0.0, "parts": 0})

    def inside(tap, x, y, margin=em_check.EPSILON_UM):
        x0, y0, x1, y1 = tap["box"]
        return x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin

    def source(layer, x, y):
        if layer != taps[0]["layer"]:
            return None
        return next((tap["name"] for tap in taps if inside(tap, x, y)), None)

    # The taps are the analysis's sources, so a tap's current is the sum over the
    # elements that leave its box. The tap's own metal carries no current there.
    current = {tap["name"]: 0.0 for tap in taps}
    strap = {tap["name"]: (0.0, None) for tap in taps}
    for layer0, x0, y0, layer1, x1, y1, amperes in em_check.read_currents(path):
        start, end = source(layer0, x0, y0), source(layer1, x1, y1)
        if (start is None) != (end is None):
            current[start or end] += amperes
        if layer0 != layer1:
            low, high = sorted((position.get(layer0, 0), position.get(layer1, 0)))
            if high - low != 2:
                raise em_check.InputError(f"{path}: no single cut joins {layer0} and {layer1}")
            owner = cuts[order[low + 1]].nearest([(x0, y0), (x1, y1)], em_check.VIA_REACH_UM)
            if owner is None:
                raise em_check.InputError(f"{path}: no {order[low + 1]} via of the DEF at {layer0} ({x0}, {y0}) "
                                          f"to {layer1} ({x1}, {y1})")
            placed[owner]["current"] += amperes
            placed[owner]["parts"] += 1
            continue

        # The strap beneath a tap, where it takes the tap's current
        beneath = order[position[taps[0]["layer"]] - 2]
        if layer0 != beneath:
            continue
        for tap in taps:
            if inside(tap, x0, y0) or inside(tap, x1, y1):
                width, _ = em_check.width_across(metal[layer0], (x0, y0, x1, y1))
                if width is None:
                    raise em_check.InputError(f"{path}: no {net['name']} metal holds the {layer0} segment "
                                              f"({x0}, {y0}) to ({x1}, {y1})")
                use = amperes * 1000 * scale / (limit(layer0) * width)
                if use > strap[tap["name"]][0]:
                    strap[tap["name"]] = (use, layer0)

    # The analysis models every via, so a via missing from the file means lost lines.
    missing = [via for via in placed if via["parts"] == 0]
    if missing:
        raise em_check.InputError(f"{path}: {len(missing)} vias of {net['name']} are not in the file, the first "
                                  f"{missing[0]['name']} at ({missing[0]['at'][0]:.2f}, {missing[0]['at'][1]:.2f})")

    # Vias under each tap: the cut beneath it and the stacks below that
    figures = {}
    for tap in taps:
        top_cut = order[position[tap["layer"]] - 1]
        under = {"top": (0.0, top_cut), "below": (0.0, None)}
        for via in placed:
            if not inside(tap, *via["at"], margin=0.0):
                continue
            use = via["current"] * 1000 * scale / via["cuts"] / limit(via["cut"])
            key = "top" if via["cut"] == top_cut else "below"
            if use > under[key][0]:
                under[key] = (use, via["cut"])
        if under["top"][0] == 0.0:
            raise em_check.InputError(f"tap {tap['name']} has no {top_cut} via under it")

        # The tap is an ideal source in the analysis, so its whole current is taken
        # across the tap's width at the die edge, where the top's wire joins it.
        x0, y0, x1, y1 = tap["box"]
        pad = current[tap["name"]] * 1000 * scale / limit(tap["layer"]) / min(x1 - x0, y1 - y0)
        figures[tap["name"]] = {"pad": pad, "top": under["top"], "below": under["below"], "strap": strap[tap["name"]]}
    return current, figures, limit(taps[0]["layer"])


def report(arguments):
    if len(arguments.voltage) != len(arguments.current):
        raise em_check.InputError("give one voltage file and one current file per net")
    drop_report.check_run(arguments.run, arguments.def_file)
    power_mw = run_power(arguments.run)
    layers = em_check.read_tech_lef(arguments.tech_lef)
    _, instances, _, uses = drop_report.read_def(arguments.def_file, "")
    vias, _, pins, nets = em_check.read_def(arguments.def_file, layers, {})

    scale = arguments.scale
    rows = []
    misses = 0
    for voltage_path, current_path in zip(arguments.voltage, arguments.current):
        name = net_of(voltage_path)
        if net_of(current_path) != name:
            raise em_check.InputError(f"{voltage_path} and {current_path} are not of one net")
        if uses.get(name) not in ("POWER", "GROUND") or name not in nets:
            raise em_check.InputError(f"{name} is not a power or ground net of {arguments.def_file}")
        taps = sorted((pin for pin in pins if pin["net"] == name), key=lambda pin: pin["name"])
        if not taps:
            raise em_check.InputError(f"{name} has no taps in {arguments.def_file}")
        for tap in taps:
            x0, y0, x1, y1 = tap["box"]
            tap["x"], tap["y"] = (x0 + x1) / 2, (y0 + y1) / 2
        nets[name]["name"] = name

        count, worst = region_drops(voltage_path, name, uses[name] == "GROUND", taps, instances, arguments.volts)
        current, figures, pad_limit = tap_currents(current_path, nets[name], taps, vias, layers, scale)

        # Tap currents against the run's power
        total_ma = sum(current.values()) * 1000
        expected_ma = power_mw / arguments.volts
        if abs(total_ma - expected_ma) > BALANCE * expected_ma:
            raise em_check.InputError(f"{current_path}: the taps of {name} carry {total_ma:.2f} mA, "
                                      f"but the run's {power_mw:.1f} mW at {arguments.volts:g} V needs {expected_ma:.2f} mA")

        for tap in taps:
            figure = figures[tap["name"]]
            ratios = [figure["pad"], figure["top"][0], figure["strap"][0], figure["below"][0]]
            drop_mv = worst[tap["name"]][0]
            misses += sum(ratio > arguments.allowed for ratio in ratios) + (drop_mv * scale > arguments.drop_limit_mv)
            milliamperes = current[tap["name"]] * 1000
            rows.append((tap, label(tap, taps), milliamperes, count[tap["name"]], worst[tap["name"]], figure,
                         milliamperes * scale / (arguments.allowed * pad_limit)))
        print(f"{name}: the taps carry {total_ma:.2f} mA, the run's {power_mw:.1f} mW at {arguments.volts:g} V "
              f"is {expected_ma:.2f} mA")

    # Table
    print(f"taps at the workload and at {scale:g} times; electromigration at {scale:g} times as a share of the DC limit, "
          f"allowed {arguments.allowed:.2f}; drop per rail at {scale:g} times, limit {arguments.drop_limit_mv:g} mV")
    print(f"{'tap':<10} {'edge':<6} {'near':<5} {'x um':>8} {'mA':>6} {f'x{scale:g}':>6} {'pins':>6} {'mV':>5} "
          f"{f'x{scale:g}':>5} {'TM2':>5} {'TV2':>5} {'TM1':>5} {'below':>5} {'cut':<8} {'top um':>6}  worst pin")
    for tap, (edge, near), milliamperes, pins_in_region, (drop_mv, where), figure, width in rows:
        print(f"{tap['name']:<10} {edge:<6} {near:<5} {tap['x']:8.2f} {milliamperes:6.2f} {milliamperes * scale:6.2f} "
              f"{pins_in_region:6d} {drop_mv:5.2f} {drop_mv * scale:5.2f} {figure['pad']:5.3f} {figure['top'][0]:5.3f} "
              f"{figure['strap'][0]:5.3f} {figure['below'][0]:5.3f} {figure['below'][1] or '-':<8} {width:6.2f}  {where}")
    largest = max(max(row[5]["pad"], row[5]["top"][0], row[5]["strap"][0], row[5]["below"][0]) for row in rows)
    largest_ma = max(row[2] for row in rows) * scale
    print(f"the top's connection to each tap must carry up to {largest_ma:.2f} mA, "
          f"a TopMetal2 width of {max(row[6] for row in rows):.2f} um at {arguments.allowed:.0%} of its DC limit")
    verdict = "PASS" if misses == 0 else "FAIL"
    print(f"tap table: {verdict}, worst electromigration {largest:.3f} of the DC limit, "
          f"worst drop {max(row[4][0] for row in rows) * scale:.2f} mV at {scale:g} times, {misses} misses")
    return 0 if misses == 0 else 1


def main():
    arguments = parse_arguments()
    try:
        return report(arguments)
    except InputError as error:
        print(f"tap table: ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
