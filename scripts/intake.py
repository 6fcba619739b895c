"""Intake of the block's views at a trial top: budgets, abstract checks and the verdict."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib

CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
MODES = ["func", "bist", "shift"]

# Model minus flat slack must lie within this of minus the clock reconvergence credit
# that the flat run took on the port's own path. The model has no credit to take, since
# the reference register's clock path lies inside it, and 10 ps covers the
# interpolation of its tables and the scaling of its clock-to-output arcs. A model
# that reads less slack than the flat run is pessimistic at the top and safe, so a
# difference past 10 ps on that side is listed with its size but does not fail.
TOLERANCE_NS = 0.010


def sdc_commands(path):
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def port_clocks(commands):
    clocks = {}
    for command in commands:
        match = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^}]+)\}\]$", command)
        if match:
            clocks[match.group(3)] = (match.group(1), match.group(2))
    return clocks


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def port_rule(rules, mode, port, key):
    """The first [[timing.port]] entry of the mode that names the port and gives key."""
    for rule in rules:
        if "modes" in rule and mode not in rule["modes"]:
            continue
        names = rule["name"] if isinstance(rule["name"], list) else [rule["name"]]
        if not any(fnmatch.fnmatchcase(base_name(port), name) for name in names):
            continue
        if key in rule:
            return rule[key]
    return None


def budgets(args):
    limits = tomllib.load(open(args.limits, "rb"))
    commands = sdc_commands(args.sdc)
    out = []

    # Clocks of the mode
    # The limits give each clock's longest period. In the functional and BIST modes
    # the top runs the block at the design's own period (6.25 ns for clk from release
    # 1.6), which the views were built for.
    design_periods = {}
    if args.design:
        with open(args.design) as stream:
            design_periods = {clock["port"]: float(clock["period_ns"]) for clock in json.load(stream)["clocks"]}
    periods = {}
    for clock in limits["timing"]["clock"]:
        if args.mode not in clock["modes"]:
            continue
        names = clock["name"] if isinstance(clock["name"], list) else [clock["name"]]
        hold, setup = clock["uncertainty_ns"]
        for name in names:
            period = clock["period_ns"]
            if args.mode in ("func", "bist") and name in design_periods:
                if design_periods[name] > period:
                    sys.exit(f"intake: {name} runs at {design_periods[name]} ns in the design, over the limit of {period} ns")
                period = design_periods[name]
            periods[name] = period
            out.append(f"create_clock -name {name} -period {period} [get_ports {name}]")
            out.append(f"set_clock_uncertainty -setup {setup} [get_clocks {name}]")
            out.append(f"set_clock_uncertainty -hold {hold} [get_clocks {name}]")
    out.append("set_propagated_clock [all_clocks]")

    # Exceptions and mode pins that name only ports and clocks
    for command in commands:
        if re.match(r"set_(max_delay|min_delay|false_path|multicycle_path|case_analysis) ", command) \
                and "get_pins" not in command and "get_cells" not in command:
            out.append(command)

    # Budgets, counted from the reference register's arrival
    rules = limits["timing"]["port"]
    count = 0
    for port, (direction, clock) in sorted(port_clocks(commands).items()):
        key = "input" if direction == "input" else "output"
        nanoseconds = port_rule(rules, args.mode, port, key + "_ns")
        percent = port_rule(rules, args.mode, port, key + "_pct")
        if nanoseconds is None and percent is None:
            continue
        if nanoseconds is None:
            nanoseconds = [value / 100 * periods[clock] for value in percent]
        for bound, value in zip(["min", "max"], nanoseconds):
            offset = f"$::offset({clock},{key},{bound})"
            out.append(f"set_{direction}_delay -clock {clock} -{bound} -add_delay "
                       f"[expr {{{value:.4f} + {offset}}}] [get_ports {{{port}}}]")
        count += 1

    # Drivers and loads of every port that the block's SDC drives or loads, those
    # without a budget (the resets and mode pins) included
    environment = {}
    for command in commands:
        match = re.match(r"set_(driving_cell|load) .*\[get_ports \{([^}]+)\}\]$", command)
        if match and match.group(2) not in periods:
            environment[match.group(2)] = "input" if match.group(1) == "driving_cell" else "output"
    for port, direction in sorted(environment.items()):
        if direction == "input":
            driver = port_rule(rules, args.mode, port, "driver")
            if driver:
                out.append(f"set_driving_cell -lib_cell {driver} [get_ports {{{port}}}]")
        else:
            load = port_rule(rules, args.mode, port, "load_ff")
            if load is not None:
                out.append(f"set_load {load / 1000:.4f} [get_ports {{{port}}}]")
    driver = port_rule(rules, args.mode, "clk", "driver")
    for clock in periods:
        out.append(f"set_driving_cell -lib_cell {driver} [get_ports {clock}]")

    if count == 0:
        sys.exit(f"intake: no port budget of mode {args.mode} in {args.limits}")
    with open(args.out, "w") as handle:
        handle.write(f"# Trial top around olenek_rf, mode {args.mode}\n")
        handle.write("\n".join(out) + "\n")
    print(f"intake budgets {args.mode}: {count} ports, clocks {' '.join(sorted(periods))}")


# Edges, layers and positions of the pins, as fractions of the edge from its south or
# west end
EDGE_PINS = {"west": 183, "east": 65, "south": 109, "north": 0}
EDGE_LAYERS = {"west": "Metal3", "east": "Metal3", "south": "Metal2"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
BLOCKED_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
INTERFACES = [
    ("hit lanes u", "west", lambda base, index: base == "hit_data" and index < 80 or base == "hit_valid" and index < 5),
    ("hit lanes v", "west", lambda base, index: base in ("hit_data", "hit_valid")),
    ("hit control", "west", lambda base, index: base in ("hit_bx", "hit_eoe")),
    ("trigger", "east", lambda base, index: base in ("trig_word", "trig_valid")),
    ("APB", "south", lambda base, index: base in ("paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr")),
    ("clocks and resets", "south", lambda base, index: base in ("clk", "rst_n", "pclk", "presetn")),
    ("scan and BIST", "south", lambda base, index: base in ("scan_en", "test_mode", "scan_in", "scan_out", "bist_en", "bist_start", "bist_done", "bist_fail")),
]
# Each outline's band of every interface along its edge. The narrow derivative keeps
# the edges and the order of the pins, and its bands follow its own pin table.
BANDS = {
    "default": {"hit lanes u": (0.55, 0.95), "hit lanes v": (0.05, 0.45), "hit control": (0.45, 0.55), "trigger": (0.35, 0.65),
                "APB": (0.10, 0.24), "clocks and resets": (0.48, 0.52), "scan and BIST": (0.30, 0.46)},
    "narrow": {"hit lanes u": (0.54, 0.95), "hit lanes v": (0.05, 0.45), "hit control": (0.45, 0.55), "trigger": (0.35, 0.65),
               "APB": (0.05, 0.24), "clocks and resets": (0.47, 0.52), "scan and BIST": (0.27, 0.46)},
}
TAP_WIDTH = 30.0


def read_lef(path):
    """Size, pins {name: (use, [(layer, rect)])} and obstructions [(layer, rect)] of the macro."""
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["SIGNAL", []]
        elif words[0] == "USE" and pin:
            pins[pin][0] = words[1]
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(word) for word in words[1:5])
            if in_obs:
                obstructions.append((layer, rect))
            elif pin:
                pins[pin][1].append((layer, rect))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    if size is None or not pins:
        sys.exit(f"intake: no macro size or pins in {path}")
    return size, pins, obstructions


def supply_taps(lef, size, pins):
    """The abstract's supply taps [(pin, net, edge, rect)]: TopMetal2 rectangles of its
    POWER and GROUND pins on the south or north edge, eight of them."""
    taps = []
    for name, (use, shapes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        for layer, rect in shapes:
            edge = edge_of(rect, size)
            if layer == "TopMetal2" and edge in ("south", "north"):
                taps.append((name, "VDD" if use == "POWER" else "VSS", edge, rect))
    if not taps:
        sys.exit(f"intake: {lef} has no supply taps, no POWER or GROUND pin with a TopMetal2 rectangle on the south or north edge")
    if len(taps) != 8:
        sys.exit(f"intake: {lef} has {len(taps)} supply taps on TopMetal2 at the south and north edges, not 8")
    return taps


def edge_of(rect, size):
    left, bottom, right, top = rect
    if left == 0:
        return "west"
    if right == size[0]:
        return "east"
    if bottom == 0:
        return "south"
    if top == size[1]:
        return "north"
    return None


def covered(rects, area):
    """Whether the rectangles cover the area, by cells between all their edges."""
    xs = sorted({area[0], area[2]} | {x for rect in rects for x in (rect[0], rect[2]) if area[0] < x < area[2]})
    ys = sorted({area[1], area[3]} | {y for rect in rects for y in (rect[1], rect[3]) if area[1] < y < area[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                return False
    return True


def abstract_checks(lef, outline):
    size, pins, obstructions = read_lef(lef)
    bands = BANDS[outline]
    lines = []

    # Signal pins
    counts = dict.fromkeys(EDGE_PINS, 0)
    faults = []
    for name, (use, shapes) in sorted(pins.items()):
        if use not in ("SIGNAL", "CLOCK"):
            continue
        match = re.match(r"(\w+)(?:\[(\d+)\])?$", name)
        base, index = match.group(1), int(match.group(2) or 0)
        if len(shapes) != 1:
            faults.append(f"{name} has {len(shapes)} shapes")
            continue
        layer, rect = shapes[0]
        edge = edge_of(rect, size)
        if edge is None:
            faults.append(f"{name} on no edge")
            continue
        counts[edge] += 1
        if layer not in SIGNAL_LAYERS or layer != EDGE_LAYERS.get(edge):
            faults.append(f"{name} on {layer} at the {edge} edge")
        interface = next((item for item in INTERFACES if item[2](base, index)), None)
        if interface is None:
            faults.append(f"{name} belongs to no interface")
            continue
        label, side, _ = interface
        low, high = bands[label]
        along = (rect[1] + rect[3]) / 2 / size[1] if edge in ("west", "east") else (rect[0] + rect[2]) / 2 / size[0]
        if edge != side or not low <= along <= high:
            faults.append(f"{name} at {edge} {along:.3f}, {label} belong at {side} {low:.2f} to {high:.2f}")
    faults += [f"{counts[edge]} pins on the {edge} edge, not {count}" for edge, count in EDGE_PINS.items() if counts[edge] != count]
    lines.append(("pins", not faults, f"{sum(counts.values())} signal pins, " + ", ".join(f"{edge} {count}" for edge, count in counts.items())
                  + "".join(f"; {fault}" for fault in faults[:6]) + (f"; {len(faults) - 6} more" if len(faults) > 6 else "")))

    # Obstructions
    outline = (0.0, 0.0, size[0], size[1])
    open_layers = [layer for layer in BLOCKED_LAYERS if not covered([rect for name, rect in obstructions if name == layer], outline)]
    taps = [rect for name, (use, shapes) in pins.items() if use in ("POWER", "GROUND") for layer, rect in shapes if layer == "TopMetal2"]
    top_rects = [rect for name, rect in obstructions if name == "TopMetal2"] + taps
    top_metal2 = "TopMetal2 blocked except the taps" if covered(top_rects, outline) else "TopMetal2 partly open"
    blocked = f"{', '.join(BLOCKED_LAYERS)} blocked over the whole outline" if not open_layers else f"open on {', '.join(open_layers)}"
    lines.append(("obstructions", not open_layers, f"{blocked}, {top_metal2}"))

    # Supply taps
    # A VDD and a VSS tap at W/4 and 3W/4 of the south and north edges, VDD west and VSS
    # east of the quarter point and each within a tap width of it, with one depth on
    # each edge
    taps = supply_taps(lef, size, pins)
    faults = []
    found = 0
    supply_shapes = sum(len(shapes) for use, shapes in pins.values() if use in ("POWER", "GROUND"))
    if supply_shapes != len(taps):
        faults.append(f"{supply_shapes - len(taps)} supply pin shapes besides the taps")
    for edge in ("south", "north"):
        depths = sorted({round(rect[3] - rect[1], 3) for _, _, tap_edge, rect in taps if tap_edge == edge})
        if len(depths) > 1:
            faults.append(f"taps {', '.join(f'{depth:.2f}' for depth in depths)} um deep on the {edge} edge")
    for fraction in (0.25, 0.75):
        quarter = fraction * size[0]
        for edge in ("south", "north"):
            for net, side in (("VDD", -1), ("VSS", 1)):
                hits = [(name, rect) for name, tap_net, tap_edge, rect in taps if tap_net == net and tap_edge == edge
                        and 0 < side * ((rect[0] + rect[2]) / 2 - quarter) <= TAP_WIDTH]
                if len(hits) != 1:
                    faults.append(f"{len(hits)} {net} taps {'west' if side < 0 else 'east'} of {fraction} W on the {edge} edge")
                    continue
                name, rect = hits[0]
                if abs(rect[2] - rect[0] - TAP_WIDTH) > 0.005:
                    faults.append(f"{name} is {rect[2] - rect[0]:.2f} um wide")
                    continue
                found += 1
    lines.append(("taps", not faults and found == 8, f"{found} of 8 taps where the integration notes put them"
                  + "".join(f"; {fault}" for fault in faults)))
    return lines, size, pins


def wires_over_block(def_path, size, pins):
    """Nets of the trial top with wire or via over the block, inside the depth of its pins."""
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    place = re.search(r"- u_block olenek_rf \+ \w+ \( (-?\d+) (-?\d+) \) N ;", text)
    if not place:
        sys.exit(f"intake: no unmirrored u_block in {def_path}")
    depth = max(max(rect[2] - rect[0], rect[3] - rect[1]) for use, shapes in pins.values() if use in ("SIGNAL", "CLOCK") for layer, rect in shapes)
    x0, y0 = int(place.group(1)) / scale, int(place.group(2)) / scale
    inner = (x0 + depth, y0 + depth, x0 + size[0] - depth, y0 + size[1] - depth)
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    over = []
    count = 0
    for statement in nets.split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match or "ROUTED" not in statement:
            continue
        count += 1
        name = match.group(1)
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            layer = segment.split()[0]
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                point_x = points[-1][0] if x == "*" else int(x) / scale
                point_y = points[-1][1] if y == "*" else int(y) / scale
                points.append((point_x, point_y))
            for (ax, ay), (bx, by) in zip(points, points[1:] or points):
                if max(ax, bx) > inner[0] and min(ax, bx) < inner[2] and max(ay, by) > inner[1] and min(ay, by) < inner[3]:
                    over.append(f"{name} on {layer}")
                    break
    if count == 0:
        sys.exit(f"intake: no routed net in {def_path}")
    over = sorted(set(over))
    return ("over the block", not over, f"{count} routed nets, {len(over)} with wire over the block deeper than {depth:.2f} um"
            + "".join(f"; {item}" for item in over[:5]))


def read_slacks(path):
    """Setup and hold slack of each port, and the credit taken on the path of each."""
    slacks = {}
    credits = {}
    for line in open(path):
        fields = line.split()
        if fields[0] in ("port", "credit"):
            if len(fields) != (5 if fields[0] == "port" else 4):
                sys.exit(f"intake: unparsed line in {path}: {line.strip()}")
        if fields[0] == "port":
            slacks[fields[1]] = (fields[3], fields[4])
        elif fields[0] == "credit":
            credits[fields[1]] = (float(fields[2]), float(fields[3]))
    if not slacks:
        sys.exit(f"intake: no port slack in {path}")
    return slacks, credits


def compare(args):
    failed = 0
    rows = []

    # Abstract, trial top layout
    lines, size, pins = abstract_checks(args.lef, args.outline)
    for line in open(f"{args.dir}/layout.txt"):
        name, verdict, text = line.rstrip("\n").split("|")
        if verdict not in ("pass", "FAIL"):
            sys.exit(f"intake: unparsed line in {args.dir}/layout.txt: {line.strip()}")
        lines.append((name, verdict == "pass", text))
    names = [line[0] for line in lines]
    for needed in ("straps", "routing"):
        if needed not in names:
            lines.append((needed, False, "no result from the trial top"))
    lines.append(wires_over_block(f"{args.dir}/intake_top.def", size, pins))
    for name, passed, text in lines:
        print(f"intake {name}: {text}: {'pass' if passed else 'FAIL'}")
        failed += not passed

    # Port slacks
    for mode in MODES:
        for corner in CORNERS:
            flat, credits = read_slacks(f"{args.dir}/flat_{mode}_{corner}.txt")
            model, _ = read_slacks(f"{args.dir}/model_{mode}_{corner}.txt")
            if set(credits) != set(flat):
                sys.exit(f"intake: flat_{mode}_{corner}.txt gives no credit for "
                         + ", ".join(sorted(set(flat) - set(credits))[:5]))
            worst = (0.0, "")
            over = 0
            pessimistic = (0, 0.0, "")
            credited = 0
            missing = sorted(set(flat) ^ set(model))
            for port in sorted(set(flat) & set(model)):
                for index, check in enumerate(["setup", "hold"]):
                    left, right = flat[port][index], model[port][index]
                    if left == "INF" and right == "INF":
                        continue
                    credit = credits[port][index]
                    if "INF" in (left, right):
                        difference = float("inf")
                    else:
                        difference = float(right) - float(left)
                    residual = difference + credit
                    if abs(residual) > abs(worst[0]):
                        worst = (residual, f"{port} {check}")
                    if abs(residual) <= TOLERANCE_NS:
                        credited += credit > TOLERANCE_NS
                        continue
                    if residual < 0:
                        count, most, name = pessimistic
                        pessimistic = (count + 1, min(most, residual),
                                       name if residual > most else f"{port} {check}")
                        rows.append(f"{mode} {corner} {check} {port}: flat {left}, model {right}, "
                                    f"credit {credit:.6f}, pessimistic")
                        continue
                    rows.append(f"{mode} {corner} {check} {port}: flat {left}, model {right}, "
                                f"credit {credit:.6f}, FAIL")
                    over += 1
            status = "pass" if not over and not missing else "FAIL"
            worst_text = f"{worst[0] * 1000:+.1f} ps" if abs(worst[0]) != float("inf") else "unconstrained"
            print(f"intake timing {mode} {corner}: {len(flat)} ports, worst model minus flat plus credit "
                  f"{worst_text} ({worst[1] or 'none'}), {credited} checks with a credit over 10 ps, "
                  f"{over} over 10 ps, {pessimistic[0]} pessimistic past 10 ps"
                  + (f" (worst {pessimistic[1] * 1000:+.1f} ps, {pessimistic[2]})" if pessimistic[0] else "")
                  + f", {len(missing)} ports on one side only: {status}")
            failed += status != "pass"
    with open(f"{args.dir}/port_differences.txt", "w") as handle:
        handle.write("\n".join(rows) + "\n")
    for row in rows[:args.show]:
        print("  " + row)
    if len(rows) > args.show:
        print(f"  ... {len(rows) - args.show} more in {args.dir}/port_differences.txt")
    return failed


def damage_lef(args):
    """Moves one pin along its edge in a copy of the abstract."""
    text = open(args.source).read()
    match = re.search(rf"(  PIN {re.escape(args.pin)}\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)", text, re.S)
    if not match:
        sys.exit(f"intake: no pin {args.pin} in {args.source}")
    left, bottom, right, top = (float(match.group(index)) for index in range(2, 6))
    moved = f"{left:g} {bottom + args.move:g} {right:g} {top + args.move:g}"
    open(args.out, "w").write(text[:match.start(2)] + moved + text[match.end(5):])
    print(f"intake damage: {args.pin} moved by {args.move} um in {args.out}")


def damage_lib(args):
    """Removes the timing group of one pin and type in a copy of a timing model."""
    text = open(args.source).read()
    pin = text.index(f'pin("{args.pin}")')
    kind = text.index(f"timing_type : {args.type};", pin)
    start = text.rindex("timing()", pin, kind)
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    open(args.out, "w").write(text[:start] + text[end + 1:])
    print(f"intake damage: {args.type} arc of {args.pin} removed in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    budget = commands.add_parser("budgets")
    budget.add_argument("--limits", required=True)
    budget.add_argument("--design", help="design description whose clock periods the top runs in func and bist")
    budget.add_argument("--sdc", required=True)
    budget.add_argument("--mode", required=True)
    budget.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--dir", required=True)
    check.add_argument("--lef", required=True)
    check.add_argument("--outline", required=True, choices=sorted(BANDS))
    check.add_argument("--show", type=int, default=20)
    lef = commands.add_parser("damage-lef")
    lef.add_argument("--pin", required=True)
    lef.add_argument("--move", type=float, required=True)
    lib = commands.add_parser("damage-lib")
    lib.add_argument("--pin", required=True)
    lib.add_argument("--type", required=True)
    for damage in (lef, lib):
        damage.add_argument("source")
        damage.add_argument("out")
    args = parser.parse_args()
    if args.command == "budgets":
        budgets(args)
    elif args.command == "damage-lef":
        damage_lef(args)
    elif args.command == "damage-lib":
        damage_lib(args)
    else:
        failed = compare(args)
        print(f"intake: {'FAIL' if failed else 'PASS'}")
        sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
