#!/usr/bin/env python3
"""Power of a sign-off power run by class of cell, by unit, by register group and per macro.

Reads the run's instance table, activity and flat netlist, and writes tables for a run
record. Exit 2 when an input is missing or cut short, when an instance falls in no
class, or when the classes do not add up to the table's total. With --gates the run's
clock gates are held against a reference run instead, and a failed row gives exit 1.
"""

import argparse
import json
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
WINDOW_NOTE = re.compile(r"activity is counted from ([\d.]+) to ([\d.]+) ns")
# An escaped name runs to the next white space.
INSTANCE = re.compile(r"(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
# mW by which two sums of the table's figures may differ
ROUNDING_MW = 0.001
WIDTH = 100

# Cells by master name
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
DELAY = re.compile(r"^sg13g2_dlygate")

# Cells by instance name: the spare clusters, and the cells that the repairs, the port
# buffers and port cells, the clock fixes and the ECO add
SPARE = re.compile(r"^spare_")
HOLD = re.compile(r"^hold(\d+|_mend)")
REPAIR = re.compile(r"^(rebuffer|split|fanout|max_length|max_cap|load_slew|input|output|port_cell_|eco_buffer|"
                    r"clock_fix|ANTENNA_|remap|clone|gate_clone|wire\d)")
SYNTHESIZED = re.compile(r"^_\d+_$")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INDEX = re.compile(r"\[\d+\]")

CLASSES = [
    ("tree", "clock tree buffers and inverters"),
    ("gate", "clock gates"),
    ("register", "registers"),
    ("logic", "combinational logic"),
    ("hold", "hold cells"),
    ("repair", "cells added by repair"),
    ("spare", "spare cells and ties"),
    ("macro", "macros"),
    ("fill", "fill and tap"),
]
UNIT_COLUMNS = [("register", "registers"), ("logic", "logic"), ("repair", "repair"), ("hold", "hold"),
                ("tree", "clock tree"), ("gate", "gates"), ("macro", "macros"), ("spare", "spares, ties")]
ENABLES = ("A_MEN", "A_REN", "A_WEN", "B_MEN", "B_REN", "B_WEN")

# Units of cells that their name does not place
TOP = "top"
SPARES = "spares"
TRUNK = "clock trunk"


class InputError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run", help="folder of a sign-off power run")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, for the pin directions")
    parser.add_argument("--clock", action="append", metavar="PORT=MHZ",
                        help="clock port and its frequency in the workload, once each; the first is the core "
                             "clock (by default the clocks of design.json)")
    parser.add_argument("--top", type=int, default=60, help="register groups to list")
    parser.add_argument("--full-rate", type=float, default=0.99, help="clock duty from which a flop runs at full rate")
    parser.add_argument("--holds", type=float, default=0.5,
                        help="Q changes per cycle under which a flop holds most cycles")
    parser.add_argument("--gates", nargs="+", metavar="PATTERN",
                        help="instead of the breakdown, the clock duty behind the clock gates that each pattern "
                             "names (u_bank[*].u_issue_gate, with the cell in u_cell) against their registers' "
                             "activity in the --reference run")
    parser.add_argument("--reference", metavar="RUN", help="power run in which the gated registers ran at full rate")
    arguments = parser.parse_args()
    if arguments.gates and not arguments.reference:
        parser.error("--gates needs a --reference run")
    return arguments


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    """Class and signal pin directions of every master."""
    masters = {}
    for path in paths:
        with open_input(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+(\w+)", macro[2], re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro[2], re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin[2])
                use = re.search(r"USE\s+(\w+)", pin[2])
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                pins[pin[1].split("[")[0]] = direction[1] if direction else "INOUT"
            masters[macro[1]] = (kind[1] if kind else "CORE", pins)
    if not masters:
        raise InputError(f"no MACRO in {', '.join(paths)}")
    return masters


def read_report(path):
    """Activity window of the power check in ns, and its figures."""
    try:
        with open(path) as handle:
            power = json.load(handle)["checks"]["power"]
        figures = {name: float(entry["value"]) for name, entry in power.get("figures", {}).items()}
        notes = power.get("notes", [])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"cannot read the power check of {path}: {error}")
    for note in notes:
        window = WINDOW_NOTE.search(note)
        if window:
            return float(window[1]), float(window[2]), figures
    raise InputError(f"{path}: the power check gives no activity window")


def component_count(path):
    with open_input(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                return int(line.split()[1])
            if line.startswith("END DESIGN"):
                break
    raise InputError(f"{path} has no COMPONENTS line")


def read_instances(path):
    """Master and internal, switching, leakage and total power in mW of each instance."""
    rows = {}
    with open_input(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != INSTANCE_HEADER:
            raise InputError(f"{path}: the header is not {' '.join(INSTANCE_HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                internal, switching, leakage, total = (float(value) * 1000 for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows


def read_activity(path):
    """Transitions per second and duty of every port and pin."""
    activity = {}
    line = ""
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            found = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not found:
                break
            try:
                activity[found[1].replace("\\", "")] = (float(found[2]), float(found[3]))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read {line.rstrip()!r}")
            line = ""
    # The figures end with the loop that applies them, so a file without it was cut short.
    if not line:
        raise InputError(f"{path} ends before the loop that applies its figures")
    if not line.startswith("foreach"):
        raise InputError(f"{path}:{number}: cannot read {line.rstrip()!r}")
    return activity


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    """Port directions by bit, and every instance's master and the nets of its pins, MSB first."""
    with open_input(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*endmodule\s*$", text, re.M):
        raise InputError(f"{path} has no endmodule")
    ports = {}
    instances = {}
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in ("module", "wire", "endmodule"):
            continue
        if words[0] in ("input", "output", "inout"):
            bus = re.match(r"\s*\[(\d+):(\d+)\]\s*(\S+)", words[1])
            if bus:
                for bit in range(min(int(bus[1]), int(bus[2])), max(int(bus[1]), int(bus[2])) + 1):
                    ports[f"{bus[3]}[{bit}]"] = words[0]
            else:
                ports[plain(words[1])] = words[0]
            continue
        instance = INSTANCE.match(words[1]) if len(words) == 2 else None
        if words[0] == "assign" or not instance:
            raise InputError(f"{path}: cannot read {statement.strip()[:80]!r}")
        pins = {}
        for pin, nets in CONNECTION.findall(instance[2]):
            if nets.startswith("{"):
                pins[pin] = [plain(net) for net in nets[1:-1].split(",")]
            elif nets:
                pins[pin] = [plain(nets)]
        instances[plain(instance[1])] = (words[0], pins)
    return ports, instances


def unit_of_name(name):
    """First level of a hierarchical name, without its index and its u_ or g_ prefix."""
    if SPARE.match(name):
        return SPARES
    if "." not in name:
        return None
    return re.sub(r"^[ug]_", "", INDEX.sub("", name.split(".", 1)[0]))


def majority(votes):
    return min(votes, key=lambda unit: (-votes[unit], unit))


def table(headers, rows, right=None):
    """A simple reStructuredText table."""
    right = right if right is not None else [False] + [True] * (len(headers) - 1)
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.rjust(width) if flush else value.ljust(width)
                         for value, width, flush in zip(row, widths, right)).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]


def paragraph(text):
    return [""] + textwrap.wrap(text, WIDTH) + [""]


def design_clocks(path):
    """PORT=MHZ of each clock of the design description, the core clock first."""
    try:
        with open(path) as stream:
            clocks = json.load(stream)["clocks"]
        return [f"{clock['port']}={1000.0 / float(clock['period_ns']):.6g}" for clock in clocks]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no clocks to read ({error})")


class Design:
    """The run's instances with their power, pins, activity, clocks and classes."""

    def __init__(self, run, arguments):
        self.clocks = {}
        for item in arguments.clock or design_clocks("design.json"):
            port, _, mhz = item.partition("=")
            try:
                self.clocks[port] = float(mhz) * 1e6
            except ValueError:
                raise InputError(f"--clock {item}: give PORT=MHZ")
        self.masters = read_lef(arguments.lef)
        self.start_ns, self.end_ns, self.figures = read_report(os.path.join(run, "report.json"))
        self.rows = read_instances(os.path.join(run, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
        self.ports, self.instances = read_netlist(os.path.join(run, "layout", "final.v"))
        self.placed = component_count(os.path.join(run, "layout", "final.def"))
        self.total = sum(row[4] for row in self.rows.values())
        self.check_inputs()
        self.connect()
        self.trace_clocks()
        self.classify()

    def check_inputs(self):
        rows, instances = self.rows, self.instances
        if len(rows) != self.placed:
            raise InputError(f"the instance table has {len(rows)} instances, the layout {self.placed}")
        missing = [name for name in instances if name not in rows]
        if missing:
            raise InputError(f"{len(missing)} instances of the netlist are not in the instance table, "
                             f"for example {missing[0]}")
        for name, (cell, _) in instances.items():
            if rows[name][0] != cell:
                raise InputError(f"{name} is a {cell} in the netlist and a {rows[name][0]} in the instance table")
            if cell not in self.masters:
                raise InputError(f"no LEF gives the master {cell} of {name}")
        if "power_mw" not in self.figures:
            raise InputError("the power check gives no power_mw")
        if abs(self.total - self.figures["power_mw"]) > ROUNDING_MW:
            raise InputError(f"the instance table adds up to {self.total:.4f} mW, the run reports "
                             f"{self.figures['power_mw']:.4f} mW")
        for port, rate in self.clocks.items():
            if self.ports.get(port) != "input" or port not in self.activity:
                raise InputError(f"clock {port} is not an input port with activity")
            measured = self.activity[port][0] / 2
            if abs(measured - rate) > 0.01 * rate:
                raise InputError(f"clock {port} runs at {measured / 1e6:.2f} MHz in the activity, "
                                 f"not at {rate / 1e6:g} MHz")

    def connect(self):
        """Loads of each net and output nets of each instance, with the activity of every pin."""
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            directions = self.masters[cell][1]
            for pin, nets in pins.items():
                if pin not in directions:
                    raise InputError(f"{name}: the LEF gives {cell} no pin {pin}")
                for bit, net in enumerate(reversed(nets)):
                    label = f"{name}.{pin}" if len(nets) == 1 else f"{name}.{pin}[{bit}]"
                    if label not in self.activity:
                        raise InputError(f"the activity has no figure for {label}")
                    if directions[pin] == "OUTPUT":
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
        for port in self.ports:
            if port not in self.activity:
                raise InputError(f"the activity has no figure for port {port}")

    def kind(self, name):
        return self.masters[self.instances[name][0]][0]

    def figure(self, label):
        if label not in self.activity:
            raise InputError(f"the activity has no figure for {label}")
        return self.activity[label]

    def trace_clocks(self):
        """Buffers, inverters and clock gates from each clock port down to the sinks."""
        self.tree = {}
        self.domain = {}
        self.sinks = defaultdict(list)
        for port in self.clocks:
            frontier = [port]
            while frontier:
                net = frontier.pop()
                for name, pin in self.loads.get(net, ()):
                    cell = self.instances[name][0]
                    if not (BUFFER.match(cell) or DELAY.match(cell) or (CLOCK_GATE.match(cell) and pin == "CLK")):
                        self.domain.setdefault(name, port)
                        self.sinks[net].append(name)
                    elif name in self.tree:
                        if self.tree[name] != port:
                            raise InputError(f"{name} is reached from both {self.tree[name]} and {port}")
                    else:
                        self.tree[name] = port
                        frontier.extend(self.outputs[name])
        if not self.tree:
            raise InputError("no clock tree below the clock ports")

    def classify(self):
        self.classes = {}
        for name, (cell, *_) in self.rows.items():
            if FILL.match(cell):
                group = "fill"
            elif name not in self.instances:
                raise InputError(f"{name} ({cell}) of the instance table is not in the netlist")
            elif self.kind(name) == "BLOCK":
                group = "macro"
            elif SPARE.match(name) or TIE.match(cell):
                group = "spare"
            elif CLOCK_GATE.match(cell):
                group = "gate"
            elif FLOP.match(cell):
                group = "register"
            elif name in self.tree:
                group = "tree"
            elif HOLD.match(name) or DELAY.match(cell):
                group = "hold"
            elif REPAIR.match(name):
                group = "repair"
            elif SYNTHESIZED.match(name) or "." in name:
                group = "logic"
            else:
                raise InputError(f"{name} ({cell}) falls in no class")
            self.classes[name] = group
        self.endpoints = {name for name, group in self.classes.items() if group in ("register", "gate", "macro")
                          or (group == "spare" and FLOP.match(self.rows[name][0]))}

    def cone_unit(self, name):
        """Majority unit of the nearest registers, clock gates, macros and output ports in the fanout."""
        frontier = list(self.outputs[name])
        seen = set(frontier)
        while frontier:
            votes = Counter()
            following = []
            for net in frontier:
                if self.ports.get(net) == "output":
                    votes[TOP] += 1
                for load, _ in self.loads.get(net, ()):
                    if load in self.endpoints:
                        votes[unit_of_name(load) or TOP] += 1
                        continue
                    for onward in self.outputs[load]:
                        if onward not in seen:
                            seen.add(onward)
                            following.append(onward)
            if votes:
                return majority(votes)
            frontier = following
        return TOP

    def unit(self, name):
        if self.classes[name] == "tree":
            below = Counter(unit_of_name(load) or TOP for net in self.outputs[name]
                            for load, _ in self.loads.get(net, ()) if load in self.endpoints)
            return majority(below) if below else TRUNK
        return unit_of_name(name) or self.cone_unit(name)


def class_table(design):
    rows, total = design.rows, design.total
    sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in CLASSES}
    for name, group in design.classes.items():
        sums[group][0] += 1
        for part in range(1, 5):
            sums[group][part] += rows[name][part]
    overall = [sum(entry[part] for entry in sums.values()) for part in range(5)]
    if overall[0] != len(rows):
        raise InputError(f"the classes hold {overall[0]} instances, the table {len(rows)}")
    for part, label in ((1, "internal"), (2, "switching"), (3, "leakage"), (4, "total")):
        column = sum(row[part] for row in rows.values())
        if abs(overall[part] - column) > ROUNDING_MW:
            raise InputError(f"the classes' {label} power is {overall[part]:.4f} mW, the table's {column:.4f} mW")

    body = []
    for label, (count, internal, switching, leakage, power) in [(label, sums[key]) for key, label in CLASSES] + \
            [("total", overall)]:
        body.append([label, count, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}", f"{power:.3f}",
                     f"{100 * power / total:.1f}"])
    lines = ["Power by class (mW)", ""]
    lines += table(["class", "cells", "internal", "switching", "leakage", "total", "% of total"], body)

    # Levels of the tree
    buffers = [name for name in design.tree if design.classes[name] == "tree"]
    leaves = [name for name in buffers if any(design.sinks.get(net) for net in design.outputs[name])]
    leaf = [sum(rows[name][part] for name in leaves) for part in (1, 2, 4)]
    tree = sums["tree"]
    network = tree[4] + sums["gate"][4]
    lines += paragraph(
        f"Switching power is booked on the driver of each net, so the tree's {tree[2]:.3f} mW of switching is the "
        f"power of the clock wires and of the clock pins that they load (the wire-and-pin share), and its "
        f"{tree[1]:.3f} mW of internal power is the buffers' own. The {len(leaves)} leaf buffers, which drive "
        f"sinks, take {leaf[2]:.3f} mW ({leaf[0]:.3f} internal, {leaf[1]:.3f} switching), and the "
        f"{len(buffers) - len(leaves)} above them {tree[4] - leaf[2]:.3f} mW. Tree and clock gates take "
        f"{network:.3f} mW, {100 * network / total:.1f} % of the total.")
    for port in design.clocks:
        members = [name for name in design.tree if design.tree[name] == port]
        gates = sum(1 for name in members if design.classes[name] == "gate")
        sinks = sum(1 for name in design.domain if design.domain[name] == port)
        lines.append(f"{port}: {len(members) - gates} buffers and inverters, {gates} clock gates, {sinks} sink cells, "
                     f"{sum(rows[name][4] for name in members):.3f} mW")
    groups = [f"{label} {design.figures[key]:.3f}" for key, label in
              (("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
               ("combinational_power_mw", "combinational"), ("macro_power_mw", "macro")) if key in design.figures]
    if groups:
        lines.append(f"power check's own groups (mW): {', '.join(groups)}")
    return lines


def unit_table(design):
    by_unit = defaultdict(lambda: defaultdict(float))
    cells = Counter()
    for name, group in design.classes.items():
        if group == "fill":
            continue
        unit = design.unit(name)
        by_unit[unit][group] += design.rows[name][4]
        cells[unit] += 1
    body = []
    overall = defaultdict(float)
    for unit in sorted(by_unit, key=lambda unit: (-sum(by_unit[unit].values()), unit)):
        values = [by_unit[unit][key] for key, _ in UNIT_COLUMNS]
        for (key, _), value in zip(UNIT_COLUMNS, values):
            overall[key] += value
        body.append([unit, cells[unit]] + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"])
    fill = sum(design.rows[name][4] for name, group in design.classes.items() if group == "fill")
    if abs(sum(overall.values()) + fill - design.total) > ROUNDING_MW:
        raise InputError(f"the units add up to {sum(overall.values()):.4f} mW, the table to {design.total:.4f} mW")
    body.append(["total", sum(cells.values())] + [f"{overall[key]:.3f}" for key, _ in UNIT_COLUMNS] +
                [f"{sum(overall.values()):.3f}"])
    lines = ["Power by unit (mW)", ""]
    lines += table(["unit", "cells"] + [label for _, label in UNIT_COLUMNS] + ["total"], body)
    lines += paragraph(
        "A cell's unit is the first level of its name, without the index. A synthesized, repair or hold cell or a "
        "tie takes the majority unit of the nearest registers, clock gates, macros and output ports (top) that its "
        "output reaches. A clock tree buffer takes that of the registers, clock gates and macros that it drives, "
        f"and goes to {TRUNK} when it drives only other tree cells. Fill cells are left out.")
    return lines


def register_table(design, arguments):
    groups = defaultdict(lambda: {"count": 0, "mw": 0.0, "duty": 0.0, "changes": 0.0, "clocks": set()})
    flops = []
    for name, group in design.classes.items():
        if group != "register":
            continue
        port = design.domain.get(name)
        if port is None:
            raise InputError(f"register {name} has no clock from {', '.join(design.clocks)}")
        rate = design.clocks[port]
        duty = design.figure(f"{name}.CLK")[0] / 2 / rate
        changes = design.figure(f"{name}.Q")[0] / rate
        entry = groups[INDEX.sub("[]", FLOP_SUFFIX.sub("", name))]
        entry["count"] += 1
        entry["mw"] += design.rows[name][4]
        entry["duty"] += duty
        entry["changes"] += changes
        entry["clocks"].add(port)
        flops.append((design.rows[name][4], duty, changes))

    ranked = sorted(groups.items(), key=lambda item: (-item[1]["mw"], item[0]))
    body = []
    for group, entry in ranked[:arguments.top]:
        duty = entry["duty"] / entry["count"]
        changes = entry["changes"] / entry["count"]
        note = "holds most cycles" if duty >= arguments.full_rate and changes < arguments.holds else ""
        body.append([group, "/".join(sorted(entry["clocks"])), entry["count"], f"{entry['mw']:.3f}", f"{duty:.3f}",
                     f"{changes:.3f}", note])
    lines = [f"Register groups, the {len(body)} largest of {len(ranked)}", ""]
    lines += table(["group", "clock", "flops", "mW", "clock duty", "activity", "note"], body,
                   [False, False, True, True, True, True, False])
    lines += paragraph(
        "The clock duty is the clock pin's cycles per cycle of its clock, and the activity is the Q changes per "
        "cycle, which is the share of cycles in which D differed from Q. Both are means over the group. A group "
        f"at full rate (a clock duty of {arguments.full_rate:g} or more) and with an activity under "
        f"{arguments.holds:g} holds most cycles. The totals below count flop by flop.")
    full = [flop for flop in flops if flop[1] >= arguments.full_rate]
    classes = (("full-rate flops", full), ("gated flops", [flop for flop in flops if flop[1] < arguments.full_rate]),
               ("full-rate flops that hold most cycles", [flop for flop in full if flop[2] < arguments.holds]))
    body = [[label, len(members), f"{sum(flop[0] for flop in members):.3f}"] for label, members in classes]
    lines += table(["registers", "flops", "mW"], body)
    return lines


def macro_table(design):
    macros = sorted((name for name, group in design.classes.items() if group == "macro"),
                    key=lambda name: ([int(number) for number in re.findall(r"\d+", name)], name))
    body = []
    accesses = 0.0
    for name in macros:
        duty = {pin: design.figure(f"{name}.{pin}")[1] for pin in ENABLES}
        counts = [min(duty["A_MEN"], duty["A_REN"]), min(duty["A_MEN"], duty["A_WEN"]),
                  min(duty["B_MEN"], duty["B_REN"]), min(duty["B_MEN"], duty["B_WEN"])]
        accesses += sum(counts)
        bank = re.match(r"^u_bank\[(\d+)\]", name)
        _, internal, switching, _, power = design.rows[name]
        body.append([bank[1] if bank else name] + [f"{count:.3f}" for count in counts] +
                    [f"{sum(counts):.3f}", f"{internal:.3f}", f"{switching:.3f}", f"{power:.3f}"])
    power = [sum(design.rows[name][part] for name in macros) for part in (1, 2, 4)]
    body.append(["total", "", "", "", "", f"{accesses:.3f}"] + [f"{value:.3f}" for value in power])
    lines = ["Macros, accesses per cycle and power (mW)", ""]
    lines += table(["bank", "A reads", "A writes", "B reads", "B writes", "accesses", "internal", "switching",
                    "total"], body)
    lines += paragraph(
        "Reads are the duty of a port's REN and writes that of its WEN, each at most that of its MEN. The enables "
        "are launched on the falling edge and hold through the rising edge at which the macro samples them, so the "
        "duty is the share of cycles with that access.")
    return lines


def gate_pattern(pattern):
    """Names of the gate cells that a pattern names, a * standing for any part of a name between dots or brackets."""
    gate = re.escape(pattern.removesuffix(".u_cell")).replace(r"\*", r"[^.\[\]]*")
    return re.compile(gate + r"\.u_cell")


def gated_registers(design, gate):
    """Flops that the gate's GCLK reaches through the clock tree's buffers and inverters, and its other loads."""
    frontier = list(design.instances[gate][1].get("GCLK", ()))
    flops, others = [], []
    while frontier:
        net = frontier.pop()
        for name, pin in design.loads.get(net, ()):
            if name in design.tree and not CLOCK_GATE.match(design.instances[name][0]):
                frontier.extend(design.outputs[name])
            elif design.classes[name] == "register" and pin == "CLK":
                flops.append(name)
            else:
                others.append(f"{name}.{pin}")
    return flops, others


def gate_table(design, reference, arguments):
    gates = [name for name, group in design.classes.items() if group == "gate"]
    kinds = []
    for pattern in arguments.gates:
        found = gate_pattern(pattern)
        kinds.append((re.sub(r"\[[^]]*\]", "[]", pattern.removesuffix(".u_cell")),
                      [name for name in gates if found.fullmatch(name)]))
    claimed = Counter(name for _, members in kinds for name in members)
    if claimed and max(claimed.values()) > 1:
        raise InputError(f"{max(claimed, key=claimed.get)} matches more than one pattern")
    known = {FLOP_SUFFIX.sub("", name): name for name, group in reference.classes.items() if group == "register"}

    def rate(run, name):
        port = run.domain.get(name) or run.tree.get(name)
        if port is None:
            raise InputError(f"{name} has no clock from {', '.join(run.clocks)}")
        return run.clocks[port]

    body = []
    failures = 0
    overall = Counter()
    notes = []
    for kind, members in kinds:
        sums = Counter()
        empty = fixed = unmatched = 0
        for gate in members:
            flops, others = gated_registers(design, gate)
            empty += not flops
            if others:
                notes.append(f"{gate} also clocks {len(others)} pins that are no register's clock, "
                             f"for example {others[0]}")
            changes, duty = design.figure(f"{gate}.GATE")
            fixed += changes == 0
            sums["enable duty"] += duty
            sums["enable changes"] += changes / rate(design, gate)
            for flop in flops:
                cycle = rate(design, flop)
                clock = design.figure(f"{flop}.CLK")[0] / 2 / cycle
                sums["flops"] += 1
                sums["duty"] += clock
                sums["mw"] += design.rows[flop][4]
                old = known.get(FLOP_SUFFIX.sub("", flop))
                if old is None:
                    unmatched += 1
                    continue
                cycle = rate(reference, old)
                activity = reference.figure(f"{old}.Q")[0] / cycle
                sums["matched"] += 1
                sums["reference duty"] += reference.figure(f"{old}.CLK")[0] / 2 / cycle
                sums["activity"] += activity
                sums["reference mw"] += reference.rows[old][4]
                sums["under"] += clock < activity
        overall.update(sums)
        overall["gates"] += len(members)
        count, matched = sums["flops"], sums["matched"]
        mean = {"duty": sums["duty"] / count if count else 0.0}
        for key in ("activity", "reference duty"):
            mean[key] = sums[key] / matched if matched else 0.0
        problems = []
        if not members:
            problems.append("no gate")
        elif empty:
            problems.append(f"{empty} of {len(members)} gates without a register")
        if unmatched:
            problems.append(f"{unmatched} registers not in the reference")
        if matched and mean["duty"] < mean["activity"]:
            problems.append("duty under the activity")
        failures += bool(problems)
        if fixed:
            notes.append(f"{kind}: the enable of {fixed} of {len(members)} gates never changes")
        share = len(members) or 1
        body.append([kind, len(members), count, f"{mean['duty']:.3f}", f"{sums['enable duty'] / share:.3f}",
                     f"{sums['enable changes'] / share:.3f}", f"{mean['activity']:.3f}",
                     f"{mean['reference duty']:.3f}", sums["under"], f"{sums['reference mw']:.3f}",
                     f"{sums['mw']:.3f}", f"{sums['reference mw'] - sums['mw']:.3f}",
                     "FAIL, " + ", ".join(problems) if problems else "pass"])

    count, matched = overall["flops"] or 1, overall["matched"] or 1
    body.append(["total", overall["gates"], overall["flops"], f"{overall['duty'] / count:.3f}", "", "",
                 f"{overall['activity'] / matched:.3f}", f"{overall['reference duty'] / matched:.3f}", overall["under"],
                 f"{overall['reference mw']:.3f}", f"{overall['mw']:.3f}",
                 f"{overall['reference mw'] - overall['mw']:.3f}", ""])
    lines = ["Clock gates against the reference run", ""]
    lines += table(["gate", "gates", "flops", "clock duty", "enable duty", "enable changes", "activity",
                    "reference duty", "flops under", "reference mW", "mW", "saving", "result"], body,
                   [False] + [True] * 11 + [False])
    lines += paragraph(
        "The flops of a gate are those whose clock pin its GCLK reaches through clock tree buffers and inverters. "
        "The clock duty is their clock pin's cycles per cycle, and the activity is the Q changes per cycle of the "
        "same flops in the reference run, which is the least duty at which the gate still loads every change. Both "
        "are means over the row's flops, and a row fails when the duty is under the activity or when a gate has no "
        "flop. The enable duty is the share of time that the GATE pin is high, and the enable changes are its "
        "transitions per cycle, both means over the gates. The flops under are those whose own duty is under their "
        "own activity. The power columns give the flops' power in the reference run and in this run, in mW.")
    lines += notes
    lines.append(f"gate duty: {'FAIL' if failures else 'PASS'}, {failures} of {len(kinds)} rows failed")
    return lines, failures


def gate_duty(arguments):
    design = Design(arguments.run, arguments)
    reference = Design(arguments.reference, arguments)
    windows = [f"{os.path.normpath(run)} from {item.start_ns:g} to {item.end_ns:g} ns"
               for run, item in ((arguments.run, design), (arguments.reference, reference))]
    lines, failures = gate_table(design, reference, arguments)
    print("\n".join([f"clock gates of {windows[0]}, against {windows[1]}", ""] + lines))
    return 1 if failures else 0


def breakdown(arguments):
    design = Design(arguments.run, arguments)
    core = next(iter(design.clocks))
    cycles = (design.end_ns - design.start_ns) * 1e-9 * design.clocks[core]
    lines = [f"power breakdown of {os.path.normpath(arguments.run)}: {design.total:.2f} mW in {len(design.rows)} "
             f"instances, activity from {design.start_ns:g} to {design.end_ns:g} ns ({cycles:.0f} cycles of {core} "
             f"at {design.clocks[core] / 1e6:g} MHz)", ""]
    lines += class_table(design) + [""]
    lines += unit_table(design)
    lines += register_table(design, arguments) + [""]
    lines += macro_table(design)
    print("\n".join(lines).rstrip())
    return 0


def main():
    arguments = parse_arguments()
    try:
        return gate_duty(arguments) if arguments.gates else breakdown(arguments)
    except InputError as error:
        print(f"power breakdown: ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
