#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib
import traceback
from collections import defaultdict, namedtuple

# Targets of the specification and the plan
UTILIZATION = 0.53
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAINS = {"clk": 8, "pclk": 1}
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Outlines
# The ratio is width over height, held to 1% of itself. The die area goal comes from
# the outline's locked limits. Both outlines keep release 1.6's pin sides.
PIN_SIDES = {"hit_data": "west", "hit_valid": "west", "hit_bx": "west", "hit_eoe": "west",
             "trig_word": "east", "trig_valid": "east", "*": "south"}
Outline = namedtuple("Outline", "ratio limits pin_sides")
OUTLINES = {
    "default": Outline(1.5, "signoff/olenek_rf.limits.toml", PIN_SIDES),
    "narrow": Outline(1.2, "signoff/olenek_rf_narrow.limits.toml", PIN_SIDES),
}

MUTATIONS = ("orientation", "pin-side", "chain", "halo", "layers")

faults = []


def fault(text):
    faults.append(text)


def read_settings(paths):
    """The `set NAME VALUE` lines of the layout settings, braces joined, a later file overriding."""
    settings = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
            settings[match[1]] = match[2].strip("{}").split() if match[2].startswith("{") else match[2]
    return settings


def read_lef(paths):
    """Size and pin directions of every macro in the LEF files."""
    sizes, directions, pin_edges = {}, defaultdict(dict), {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = macro[1], macro[2]
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size[1]), float(size[2]))
            lows, highs = 0, 0
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin[2])
                directions[name][pin[1]] = direction[1] if direction else "INOUT"
                if "USE POWER" in pin[2] or "USE GROUND" in pin[2]:
                    continue
                for rect in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin[2]):
                    y_low, y_high = float(rect[1]), float(rect[3])
                    lows += y_low == 0.0
                    highs += y_high == sizes[name][1]
            pin_edges[name] = "bottom" if lows > highs else "top"
    return sizes, directions, pin_edges


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y = int(row[2]) / units, int(row[3]) / units
        rows.append((x, y, x + int(row[5]) * int(row[6]) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for item in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item[3])
        location = (int(placed[2]) / units, int(placed[3]) / units, placed[4]) if placed else None
        components[item[1].replace("\\", "")] = (item[2], location)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]
    for item in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        layer = re.search(r"LAYER (\S+)", item[3])
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item[3])
        where = (int(placed[1]) / units, int(placed[2]) / units) if placed else None
        pins[item[1]] = (item[2], layer[1] if layer else None, where, re.search(r"DIRECTION (\w+)", item[3])[1])
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)[1]
    for item in re.finditer(r"- (\S+)(.*?);", section, re.S):
        nets[item[1].replace("\\", "")] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", item[2])]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", item[2]):
            nets.setdefault("__layers__", set())
            nets["__layers__"].add(layer)
    return die, rows, components, pins, nets


def die_area_goal(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    goals = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or not isinstance(goals[0], (int, float)):
        raise ValueError(f"{path} has no single die_area_um2 goal with a max")
    return goals[0]


def check_settings(settings, outline_name, outline):
    if settings.get("outline", "default") != outline_name:
        fault(f"settings: outline {settings.get('outline', 'default')}, the layout is held to {outline_name}")
    if float(settings["utilization"]) != UTILIZATION:
        fault(f"settings: utilization {settings['utilization']}, the target is {UTILIZATION}")
    if float(settings["aspect_ratio"]) != outline.ratio:
        fault(f"settings: aspect ratio {settings['aspect_ratio']}, the target is {outline.ratio}")
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            fault(f"settings: {key} {settings[key]} leave Metal1 to Metal5")
    if int(settings["clk_chains"]) != CHAINS["clk"] or int(settings["pclk_chains"]) != CHAINS["pclk"]:
        fault("settings: the chain counts are not eight on clk and one on pclk")
    if float(settings["macro_halo"]) <= 0:
        fault("settings: the macros have no halo")


def check_outline(die, rows, components, sizes, floorplan, row_height, outline, area_goal):
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"die: {width:.2f} x {height:.2f} um, {width / height:.3f} to 1, {width * height:,.0f} um2 "
          f"(goal {outline.ratio} to 1, at most {area_goal:,} um2)")
    if abs(width / height - outline.ratio) > 0.01 * outline.ratio:
        fault(f"outline {width:.1f} x {height:.1f} um is {width / height:.3f} to 1, not {outline.ratio} to 1 "
              f"with the long side west to east")
    if width * height > area_goal:
        fault(f"die area {width * height:,.0f} um2 is over the goal of {area_goal:,} um2")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if floorplan:
        area = sum(sizes[master][0] * sizes[master][1] for master, _ in floorplan.values())
        if abs(area / core_area - UTILIZATION) > 0.005:
            fault(f"floorplan utilization {100 * area / core_area:.1f}%, the target is {100 * UTILIZATION:.0f}%")
        print(f"utilization at the floorplan: {100 * area / core_area:.1f}%")
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in components.values())
    spare_area = sum(sizes[master][0] * sizes[master][1] for name, (master, _) in components.items()
                     if name.startswith("spare_"))
    print(f"utilization as placed: {100 * area / core_area:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core, "
          f"{100 * (area - spare_area) / core_area:.1f}% without the spare cells")
    if floorplan:
        floorplan_area = sum(sizes[master][0] * sizes[master][1] for master, _ in floorplan.values())
        print(f"spare cells: {spare_area:.0f} um2, so {100 * (floorplan_area + spare_area) / core_area:.1f}% "
              f"at the floorplan with them")
    return core


def macro_boxes(components, sizes):
    boxes = {}
    for name, (master, location) in components.items():
        if master == MACRO and location:
            boxes[name] = (location[0], location[1], location[0] + sizes[master][0], location[1] + sizes[master][1], location[2])
    return boxes


def check_macros(boxes, die, pin_edges):
    if len(boxes) != 16:
        return fault(f"{len(boxes)} placed macros, not 16")
    rows = sorted({round(box[1], 1) for box in boxes.values()}, reverse=True)
    if len(rows) != 8:
        return fault(f"the macros stand in {len(rows)} rows, not 8")
    by_row = [[name for name, box in boxes.items() if round(box[1], 1) == y] for y in rows]
    for index, names in enumerate(by_row):
        if len(names) != 2:
            fault(f"macro row {index} holds {len(names)} macros, not 2")
        # The pins face the channel: rows above a channel have them at the south side.
        facing = "south" if index % 2 == 0 else "north"
        for name in names:
            orientation = boxes[name][4]
            south = (pin_edges[MACRO] == "bottom") == (orientation == "N")
            if orientation not in ("N", "FS") or ("south" if south else "north") != facing:
                fault(f"{name} in row {index} is {orientation}, its pins do not face the channel {facing} of it")
    bottoms = [min(boxes[n][1] for n in names) for names in by_row]
    tops = [max(boxes[n][3] for n in names) for names in by_row]
    for index in range(7):
        gap = bottoms[index] - tops[index + 1]
        if index % 2 == 1 and not 8.0 <= gap <= 12.0:
            fault(f"back-to-back rows {index} and {index + 1} are {gap:.1f} um apart, not about 10 um")
        if index % 2 == 0 and gap < 20.0:
            fault(f"the channel under row {index} is only {gap:.1f} um")
    ordered = sorted(boxes, key=lambda name: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)])
    lowest_u = min(boxes[name][1] for name in ordered[:8])
    for name in ordered[8:]:
        if boxes[name][3] > lowest_u:
            fault(f"v bank {name} is not south of every u bank")
    lefts = sorted({round(box[0], 1) for box in boxes.values()})
    if len(lefts) != 2:
        fault(f"the macros stand in {len(lefts)} columns, not 2")


def check_halos(boxes, rows, components, sizes, halo):
    grown = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    for x_low, y, x_high in rows:
        for box in grown:
            if x_low < box[2] - 1e-3 and box[0] + 1e-3 < x_high and box[1] - 1e-3 < y < box[3] - 1e-3:
                fault(f"a row at y = {y:.2f} enters the keep-out of a macro")
                break
    for name, (master, location) in components.items():
        if master == MACRO or not location:
            continue
        width, height = sizes[master]
        for box in grown:
            if location[0] < box[2] and box[0] < location[0] + width and location[1] < box[3] and box[1] < location[1] + height:
                fault(f"{name} lies in the keep-out of a macro")
                break


def check_pins(pins, die, settings, pin_sides):
    width, height = die[2], die[3]
    sides = {}
    # A tap of each net sits on its TopMetal1 strap of the pair centred on W/4 or 3W/4.
    tap_reach = (float(settings["strap_width"]) + float(settings["strap_spacing"])) / 2 + 0.5
    for name, (net, layer, where, _) in pins.items():
        if where is None:
            fault(f"pin {name} is not placed")
            continue
        x, y = where
        side = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        sides[name] = side
        bus = re.sub(r"\[(\d+)\]$", "", name)
        bit = int(re.search(r"\[(\d+)\]$", name)[1]) if "[" in name else 0
        if net in ("VDD", "VSS"):
            expected = None
            if layer != "TopMetal2" or side not in ("north", "south"):
                fault(f"supply tap {name} is not a TopMetal2 pin on the north or south edge")
            quarter = min(abs(x - width / 4), abs(x - 3 * width / 4))
            if quarter > tap_reach:
                fault(f"supply tap {name} is {quarter:.1f} um from the W/4 or 3W/4 point")
            continue
        if layer not in SIGNAL_LAYERS:
            fault(f"pin {name} is on {layer}, outside Metal1 to Metal5")
        expected = pin_sides.get(bus, pin_sides["*"])
        if bus in ("hit_data", "hit_valid"):
            lane = bit // 16 if bus == "hit_data" else bit
            if (lane < 5) != (y > height / 2):
                fault(f"pin {name} of lane {lane} is in the wrong half of the {expected} edge")
        elif bus in ("trig_word", "trig_valid"):
            if not 0.3 * height <= y <= 0.7 * height:
                fault(f"pin {name} is not at the centre of the {expected} edge")
        if side != expected:
            fault(f"pin {name} is on the {side} edge, not the {expected}")
    for rail in ("VDD", "VSS"):
        for fraction in (0.25, 0.75):
            for edge in ("north", "south"):
                near = [name for name, (net, _, where, _) in pins.items()
                        if net == rail and where and sides.get(name) == edge and abs(where[0] - fraction * width) < tap_reach]
                if len(near) != 1:
                    fault(f"{len(near)} {rail} taps at {fraction} W on the {edge} edge, not one")
    for fraction in (0.25, 0.75):
        for edge in ("north", "south"):
            xs = {net: where[0] for name, (net, _, where, _) in pins.items()
                  if net in ("VDD", "VSS") and where and sides.get(name) == edge and abs(where[0] - fraction * width) < tap_reach}
            if len(xs) == 2 and xs["VDD"] > xs["VSS"]:
                fault(f"at {fraction} W on the {edge} edge VSS lies west of VDD")


def check_chains(components, pins, nets, directions, settings):
    scan_masters = set(settings["scan_swap"][1::2])
    pins_of = defaultdict(dict)
    drivers, loads = {}, defaultdict(list)
    for net, terms in nets.items():
        if net == "__layers__":
            continue
        for component, pin in terms:
            if component == "PIN":
                driving = pins[pin][3] == "INPUT"
            else:
                pins_of[component][pin] = net
                driving = directions[components[component][0]].get(pin) == "OUTPUT"
            if driving:
                drivers[net] = (component, pin)
            else:
                loads[net].append((component, pin))

    def clock_of(net):
        inverted = False
        while True:
            component, pin = drivers.get(net, (None, None))
            if component is None:
                return "undriven", inverted
            if component == "PIN":
                return pin, inverted
            master = components[component][0]
            if re.match(r"sg13g2_inv_", master):
                inverted, net = not inverted, pins_of[component]["A"]
            elif re.match(r"sg13g2_buf_", master):
                net = pins_of[component]["A"]
            elif re.match(r"sg13g2_s?lgcp_", master):
                net = pins_of[component]["CLK"]
            else:
                return master, inverted

    def may_end(flop):
        net = pins_of[flop].get("D")
        while net:
            component, pin = drivers.get(net, (None, None))
            if component in (None, "PIN"):
                return False
            master = components[component][0]
            if re.match(r"sg13g2_(buf|inv)_", master):
                net = pins_of[component]["A"]
            else:
                return not re.match(r"sg13g2_(tie|s?df)", master)
        return False

    def next_hops(net):
        found = []
        for component, pin in loads[net]:
            if component == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif pin == "SCD":
                found.append((component, pin))
            elif re.match(r"sg13g2_buf_", components[component][0]):
                found += next_hops(pins_of[component]["X"])
            elif re.match(r"sg13g2_inv_", components[component][0]):
                # Timing repair may split a scan net with a pair of inverters.
                found += next_hops(pins_of[component]["Y"])
        return found

    flops = {name for name, (master, _) in components.items() if master in scan_masters}
    seen = set()
    count = defaultdict(int)
    chain = 0
    while f"scan_in[{chain}]" in pins:
        net = pins[f"scan_in[{chain}]"][0]
        order = []
        while True:
            hops = next_hops(net)
            if len(hops) != 1:
                fault(f"chain {chain} forks or breaks after {order[-1] if order else 'its scan input'}")
                break
            component, pin = hops[0]
            if component == "PIN":
                if pin != f"scan_out[{chain}]":
                    fault(f"chain {chain} ends at {pin}")
                break
            if component in seen:
                fault(f"chain {chain} runs through {component} a second time")
                break
            seen.add(component)
            order.append(component)
            net = pins_of[component].get("Q")
            if net is None:
                fault(f"chain {chain} stops at {component}, whose output is open")
                break
        chain += 1
        if not order:
            continue
        clocks = [clock_of(pins_of[flop]["CLK"]) for flop in order]
        sources = {source for source, _ in clocks}
        if len(sources) != 1:
            fault(f"chain {chain - 1} mixes the clocks {sorted(sources)}")
            continue
        source = sources.pop()
        count[source] += 1
        edges = [inverted for _, inverted in clocks]
        if edges != sorted(edges, reverse=True):
            fault(f"chain {chain - 1} has a falling-edge flop after a rising-edge one")
        if not may_end(order[-1]):
            fault(f"chain {chain - 1} ends on {order[-1]}, whose data comes straight from a flop, a tie or a port")
        spares = sum(flop.startswith("spare_") for flop in order)
        print(f"chain {chain - 1}: {source}, {len(order)} flops ({spares} spare), {sum(edges)} falling-edge at the head")
    for source, expected in CHAINS.items():
        if count[source] != expected:
            fault(f"{count[source]} chains on {source}, not {expected}")
    if flops - seen:
        fault(f"{len(flops - seen)} scan flops are in no chain, such as {sorted(flops - seen)[0]}")


def mutate(kind, components, pins, nets, settings, boxes):
    """Spoils one input in memory, to see the check fail."""
    if kind == "orientation":
        name = sorted(boxes)[0]
        master, (x, y, orientation) = components[name]
        components[name] = (master, (x, y, "FS" if orientation == "N" else "N"))
    elif kind == "pin-side":
        net, layer, (x, y), direction = pins["trig_valid"]
        pins["trig_valid"] = (net, layer, (x, 0.0), direction)
    elif kind == "chain":
        first = pins["scan_in[0]"][0]
        nets[first] = [term for term in nets[first] if term[1] != "SCD"]
    elif kind == "halo":
        box = boxes[sorted(boxes)[0]]
        victim = next(name for name, (master, loc) in components.items() if master != MACRO and loc)
        components[victim] = (components[victim][0], (box[0] + 1.0, box[1] + 1.0, "N"))
    elif kind == "layers":
        settings["signal_layers"] = "Metal2-TopMetal1"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, for the utilization at synthesis")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="default",
                        help="outline to hold the layout to")
    parser.add_argument("--settings", action="append",
                        help="layout settings, once each, a later file overriding an earlier one; "
                             "flow/settings.tcl by default")
    parser.add_argument("--mutate", choices=MUTATIONS,
                        help="spoil one input in memory (a macro's orientation, a pin's edge, the first link of "
                             "chain 0, a cell moved into a keep-out, or the signal layers) to see the check fail")
    args = parser.parse_args()
    try:
        return check(args)
    except Exception:
        # A crash would otherwise exit 1, the status of a layout with faults.
        traceback.print_exc()
        print("floorplan check: ERROR, the check stopped before its verdict")
        return 2


def check(args):
    outline = OUTLINES[args.outline]
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    area_goal = die_area_goal(os.path.join(root, outline.limits))
    settings = read_settings(args.settings or ["flow/settings.tcl"])
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", f"{MACRO}.lef")
    sizes, directions, pin_edges = read_lef([os.path.join(platform, "sg13g2_stdcell.lef"), sram])
    die, rows, components, pins, nets = read_def(args.def_file)
    floorplan = read_def(args.floorplan)[2] if args.floorplan else None
    boxes = macro_boxes(components, sizes)
    if args.mutate:
        mutate(args.mutate, components, pins, nets, settings, boxes)
        boxes = macro_boxes(components, sizes)

    check_settings(settings, args.outline, outline)
    check_outline(die, rows, components, sizes, floorplan, float(settings["row_height"]), outline, area_goal)
    check_macros(boxes, die, pin_edges)
    check_halos(boxes, rows, components, sizes, float(settings["macro_halo"]))
    check_pins(pins, die, settings, outline.pin_sides)
    check_chains(components, pins, nets, directions, settings)
    if not set(nets.get("__layers__", set())) <= set(SIGNAL_LAYERS):
        fault(f"signal wires on {sorted(set(nets['__layers__']) - set(SIGNAL_LAYERS))}")

    for text in faults[:40]:
        print(f"FAULT {text}")
    if len(faults) > 40:
        print(f"... and {len(faults) - 40} more")
    print(f"floorplan check, {args.outline} outline: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
