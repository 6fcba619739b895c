#!/usr/bin/env python3
"""Supply electromigration from the currents of the static drop analysis.

Every wire segment and via in the NET.current.csv files (amperes) is scaled by --scale
and held to --allowed of the technology LEF's DCCURRENTDENSITY. Widths and cut counts
come from the routed DEF's special wiring and the macros' LEF, and the links inside the
cells' own supply pins are counted but not judged. Exit 1 on a miss, 2 on input that
can't be read.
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

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 10.0
EPSILON_UM = 0.006
VIA_REACH_UM = 3.0
NAMED_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")
ONE_VALUE_OPTIONS = ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                     "ESTCAP", "VOLTAGE", "FIXEDBUMP")


class InputError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("currents", nargs="+", help="NET.current.csv of the drop analysis")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, for the supply pins")
    parser.add_argument("--run", help="report.json of the run, to confirm that it analysed this DEF")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the workload's current")
    parser.add_argument("--allowed", type=float, default=0.70, help="share of the DC limit")
    return parser.parse_args()


def lef_lines(path):
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].replace(";", " ; ").split()
                if words:
                    yield words
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_tech_lef(path):
    """Type and DC limit of each routing and cut layer, in order from the bottom."""
    layers = {}
    block = None
    for words in lef_lines(path):
        if block is None:
            if ";" in words:
                continue
            keyword = words[0].upper()
            block = words[1] if keyword in NAMED_BLOCKS else words[0]
            if keyword == "LAYER":
                layers[block] = {"type": None, "limit": None}
        elif words[:2] == ["END", block]:
            block = None
        elif block in layers and words[0] == "TYPE":
            layers[block]["type"] = words[1]
        elif block in layers and words[0] == "DCCURRENTDENSITY":
            if words[1:2] != ["AVERAGE"] or words[3:4] != [";"]:
                raise InputError(f"{path}: layer {block} has a DCCURRENTDENSITY that is not a single average")
            layers[block]["limit"] = float(words[2])
    layers = {name: layer for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT")}
    if not layers:
        raise InputError(f"{path} has no routing or cut layers")
    return layers


def read_macro_lef(path):
    """Class, size and supply pin rectangles of each cell or macro in a LEF."""
    macros = {}
    macro = pin = layer = None
    supply = False
    for words in lef_lines(path):
        if words[0] == "MACRO":
            macro = macros.setdefault(words[1], {"class": None, "size": None, "pins": defaultdict(list)})
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, supply = words[1], False
        elif words[0] == "USE" and pin:
            supply = words[1] in ("POWER", "GROUND")
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin and supply:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            macro["pins"][pin].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] == "POLYGON" and pin and supply:
            raise InputError(f"{path}: supply pin {pin} has a polygon")
        elif words[:2] == ["END", pin]:
            pin = None
    if not macros:
        raise InputError(f"{path} has no macro")
    return macros


def place(rect, origin, orient, size):
    """A macro's rectangle at its place in the DEF."""
    layer, x0, y0, x1, y1 = rect
    width, height = size
    moves = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }
    (ax, ay), (bx, by) = moves[orient](x0, y0), moves[orient](x1, y1)
    return (layer, origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


def def_statements(path):
    """(section, tokens) of each statement in the DEF's VIAS, COMPONENTS, PINS and SPECIALNETS."""
    section = None
    tokens = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    yield "UNITS", words
                elif words[0] == "NETS":
                    return
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                if tokens:
                    raise InputError(f"{path}: the {section} section ends inside a statement")
                section = None
                continue
            tokens.extend(words)
            if tokens[-1] == ";":
                yield section, tokens
                tokens = []
    raise InputError(f"{path} ends before its NETS section")


def read_def(path, layers, macros):
    units = None
    vias = {}
    placed = []
    pins = []
    nets = {}
    for section, tokens in def_statements(path):
        if section == "UNITS":
            units = float(tokens[3])
        elif units is None:
            raise InputError(f"{path} has no UNITS line before its {section} section")
        elif section == "VIAS":
            vias[tokens[1]] = read_via(tokens, units, layers)
        elif section == "COMPONENTS" and tokens[2] in macros:
            text = " ".join(tokens)
            where = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if not where:
                raise InputError(f"macro {tokens[1]} is not placed")
            placed.append((tokens[1], tokens[2], (int(where.group(1)) / units, int(where.group(2)) / units), where.group(3)))
        elif section == "PINS" and "SPECIAL" in tokens:
            text = " ".join(tokens)
            net = re.search(r"\+ NET (\S+)", text)
            box = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            where = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) N ", text)
            if not (net and box and where):
                raise InputError(f"special pin {tokens[1]}: cannot read its net, box and north-facing place")
            x, y = int(where.group(1)), int(where.group(2))
            x0, y0, x1, y1 = (int(box.group(k)) for k in range(2, 6))
            pins.append({"name": tokens[1], "net": net.group(1), "layer": box.group(1),
                         "box": ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)})
        elif section == "SPECIALNETS":
            nets[tokens[1]] = read_special_net(tokens, units)
    if units is None:
        raise InputError(f"{path} has no UNITS line")
    return vias, placed, pins, nets


def read_via(tokens, units, layers):
    """Cut layer, cut count and metal pads of a DEF via, relative to its origin, in um."""
    text = " ".join(tokens)
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+) .*\+ LAYERS (\S+) (\S+) (\S+) .*\+ CUTSPACING (\d+) (\d+) "
                     r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
    if rule:
        if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", text):
            raise InputError(f"via {tokens[1]} has an origin, offset or pattern, which this check doesn't read")
        size_x, size_y = int(rule.group(1)) / units, int(rule.group(2)) / units
        bottom, cut, top = rule.group(3), rule.group(4), rule.group(5)
        space_x, space_y = int(rule.group(6)) / units, int(rule.group(7)) / units
        enclosure = [int(rule.group(8 + k)) / units for k in range(4)]
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        half_x = (columns * size_x + (columns - 1) * space_x) / 2
        half_y = (rows * size_y + (rows - 1) * space_y) / 2
        pads = [(bottom, -half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1]),
                (top, -half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3])]
        return {"cut": cut, "cuts": rows * columns, "pads": pads}

    rects = []
    for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        x0, y0, x1, y1 = (int(match.group(k)) / units for k in range(2, 6))
        rects.append((match.group(1), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    cuts = [rect for rect in rects if layers.get(rect[0], {}).get("type") == "CUT"]
    if not cuts or len({rect[0] for rect in cuts}) != 1 or "+ POLYGON" in text:
        raise InputError(f"via {tokens[1]} has neither a via rule nor rectangles on exactly one cut layer")
    return {"cut": cuts[0][0], "cuts": len(cuts), "pads": [rect for rect in rects if rect not in cuts]}


def read_special_net(tokens, units):
    """Pins, wire rectangles and placed vias of one special net."""
    net = {"pins": set(), "wires": [], "vias": []}
    index = 2
    while tokens[index] == "(":
        net["pins"].add(tokens[index + 2])
        index += 4
    layer = width = shape = last = None
    while tokens[index] != ";":
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD") or token == "NEW":
            index += 1 if token == "NEW" else 2
            if tokens[index - 1] == "SHIELD":
                index += 1
            layer, width, shape, last = tokens[index], int(tokens[index + 1]) / units, "STRIPE", None
            index += 2
        elif token == "+" and tokens[index + 1] == "SHAPE":
            shape = tokens[index + 2]
            index += 3
        elif token == "+" and tokens[index + 1] in ONE_VALUE_OPTIONS:
            index += 3
        elif token == "+" and tokens[index + 1] == "RECT":
            x0, y0, x1, y1 = (int(tokens[index + k]) / units for k in (4, 5, 8, 9))
            net["wires"].append(((tokens[index + 2], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "rect"))
            index += 11
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            extension = int(values[2]) / units if len(values) > 2 else 0.0
            if last is not None:
                net["wires"].append((wire_rect(layer, last, (x, y), width, extension), shape))
            last = (x, y)
            index = close + 1
        elif token in ("+", "DO") or last is None:
            raise InputError(f"special net {tokens[1]}: cannot read {' '.join(tokens[index:index + 3])}")
        else:
            net["vias"].append((token, last))
            index += 1
    return net


def wire_rect(layer, start, end, width, extension):
    (x0, y0), (x1, y1) = start, end
    half = width / 2
    if y0 == y1:
        return (layer, min(x0, x1) - extension, y0 - half, max(x0, x1) + extension, y0 + half)
    if x0 == x1:
        return (layer, x0 - half, min(y0, y1) - extension, x0 + half, max(y0, y1) + extension)
    raise InputError(f"a diagonal special wire on {layer} at ({x0}, {y0})")


class RectIndex:
    """Rectangles of one layer, bucketed on a coarse grid."""

    def __init__(self):
        self.rects = []
        self.buckets = defaultdict(list)

    def add(self, rect, label):
        number = len(self.rects)
        self.rects.append((rect, label))
        for bx in range(math.floor(rect[1] / BUCKET_UM), math.floor(rect[3] / BUCKET_UM) + 1):
            for by in range(math.floor(rect[2] / BUCKET_UM), math.floor(rect[4] / BUCKET_UM) + 1):
                self.buckets[(bx, by)].append(number)

    def nearest(self, points, reach):
        """Label of the rectangle nearest any of the points, within reach."""
        best = (reach, None)
        for x, y in points:
            for bx in range(math.floor((x - reach) / BUCKET_UM), math.floor((x + reach) / BUCKET_UM) + 1):
                for by in range(math.floor((y - reach) / BUCKET_UM), math.floor((y + reach) / BUCKET_UM) + 1):
                    for number in self.buckets.get((bx, by), ()):
                        (_, ax, ay, cx, cy), label = self.rects[number]
                        gap = math.hypot(max(ax - x, 0, x - cx), max(ay - y, 0, y - cy))
                        if gap <= best[0]:
                            best = (gap, label)
        return best[1]

    def holding(self, x, y):
        found = []
        for number in self.buckets.get((math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)), ()):
            _, ax, ay, bx, by = self.rects[number][0]
            if ax - EPSILON_UM <= x <= bx + EPSILON_UM and ay - EPSILON_UM <= y <= by + EPSILON_UM:
                found.append(number)
        return found


def read_currents(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    rows = []
    with handle:
        reader = csv.reader(handle)
        if next(reader, None) != CURRENT_HEADER:
            raise InputError(f"{path}: the header is not {','.join(CURRENT_HEADER)}")
        for row in reader:
            try:
                if len(row) != 7:
                    raise ValueError
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6]))))
            except ValueError:
                raise InputError(f"{path}:{reader.line_num}: cannot read {','.join(row)!r}")
    if not rows:
        raise InputError(f"{path} has no segments")
    return rows


def check_run(report_path, def_path):
    try:
        with open(report_path) as handle:
            recorded = json.load(handle)["inputs"].get(os.path.relpath(def_path))
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"cannot read the inputs of {report_path}: {error}")
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != recorded:
        raise InputError(f"{def_path} is not the DEF that {report_path} analysed")


def width_across(index, segment):
    """Width across the current of the metal that holds a segment.

    Touching shapes are one piece of metal, so the widest shape that holds the whole
    segment sets its width. A segment that runs from one shape into another takes the
    narrower of its two ends.
    """
    x0, y0, x1, y1 = segment
    horizontal = abs(x1 - x0) >= abs(y1 - y0)

    def across(number):
        _, ax, ay, bx, by = index.rects[number][0]
        return by - ay if horizontal else bx - ax

    start, end = set(index.holding(x0, y0)), set(index.holding(x1, y1))
    if not start or not end:
        return None, None
    both = start & end
    if both:
        best = max(sorted(both), key=across)
        return across(best), index.rects[best][1]
    ends = [max(group, key=across) for group in (start, end)]
    narrow = min(ends, key=across)
    return across(narrow), index.rects[narrow][1]


def add_pins(metal, placed, macros, pins):
    """The net's metal with the supply pins of every placed cell and macro."""
    combined = defaultdict(RectIndex)
    for layer, index in metal.items():
        for rect, kind in index.rects:
            combined[layer].add(rect, kind)
    for instance, master, origin, orient in placed:
        kind = "macro pin" if macros[master]["class"] == "BLOCK" else "cell pin"
        for pin in pins:
            for rect in macros[master]["pins"].get(pin, ()):
                combined[rect[0]].add(place(rect, origin, orient, macros[master]["size"]), kind)
    return combined


def check(arguments):
    layers = read_tech_lef(arguments.tech_lef)
    macros = {}
    for path in arguments.lef:
        macros.update(read_macro_lef(path))
    if arguments.run:
        check_run(arguments.run, arguments.def_file)
    vias, placed, pins, nets = read_def(arguments.def_file, layers, macros)

    def limit(layer):
        if layers.get(layer, {}).get("limit") is None:
            raise InputError(f"{arguments.tech_lef} gives no DC limit for {layer}")
        return layers[layer]["limit"]

    # The kit's LEF carries the per-via limits of the SG13G2 Process Specification
    # (Rev. 1.2, section 2.15, Maximum Current Densities) in the cut layers'
    # DCCURRENTDENSITY field, whose LEF unit would be mA/um2, so a cut layer's figure
    # is taken per cut.
    order = list(layers)
    position = {name: number for number, name in enumerate(order)}
    scale = arguments.scale
    print(f"electromigration at {scale:g} times the workload's current, allowed {arguments.allowed:.0%} of the DC limit")
    print("limits: " + ", ".join(f"{name} {layer['limit']:g} mA/{'cut' if layer['type'] == 'CUT' else 'um'}"
                                 for name, layer in layers.items() if layer["limit"] is not None))

    worst = {}
    over = defaultdict(int)
    cell_links = defaultdict(lambda: (0, 0.0))
    judged = defaultdict(int)
    via_counts = {}
    taps = []
    for path in arguments.currents:
        net_name = os.path.basename(path).split(".")[0]
        if net_name not in nets:
            raise InputError(f"{path}: {arguments.def_file} has no special net {net_name}")
        net = nets[net_name]

        # The net's metal: wires, via pads and the macros' supply pins
        metal = defaultdict(RectIndex)
        for rect, shape in net["wires"]:
            metal[rect[0]].add(rect, {"FOLLOWPIN": "rail", "STRIPE": "strap"}.get(shape, shape.lower()))
        cuts = defaultdict(RectIndex)
        placed_vias = []
        for name, (x, y) in net["vias"]:
            if name not in vias:
                raise InputError(f"via {name} of {net_name} is not defined in the DEF")
            via = vias[name]
            pads = [(layer, x + ax, y + ay, x + bx, y + by) for layer, ax, ay, bx, by in via["pads"]]
            for pad in pads:
                metal[pad[0]].add(pad, "via pad")
            footprint = (via["cut"], min(pad[1] for pad in pads), min(pad[2] for pad in pads),
                         max(pad[3] for pad in pads), max(pad[4] for pad in pads))
            cuts[via["cut"]].add(footprint, len(placed_vias))
            placed_vias.append({"name": name, "at": (x, y), "cut": via["cut"], "cuts": via["cuts"],
                                "current": 0.0, "parts": 0})
        with_pins = None

        # Wire segments, and the parts of each via
        for layer0, x0, y0, layer1, x1, y1, current in read_currents(path):
            if layer0 != layer1:
                low, high = sorted((position.get(layer0, 0), position.get(layer1, 0)))
                if high - low != 2:
                    raise InputError(f"{path}: no single cut joins {layer0} and {layer1}")
                cut = order[low + 1]
                owner = cuts[cut].nearest([(x0, y0), (x1, y1)], VIA_REACH_UM)
                if owner is None:
                    raise InputError(f"{path}: no {cut} via of the DEF at {layer0} ({x0}, {y0}) to {layer1} ({x1}, {y1})")
                placed_vias[owner]["current"] += current
                placed_vias[owner]["parts"] += 1
                continue
            width, kind = width_across(metal[layer0], (x0, y0, x1, y1))
            if width is None:
                if with_pins is None:
                    with_pins = add_pins(metal, placed, macros, net["pins"])
                width, kind = width_across(with_pins[layer0], (x0, y0, x1, y1))
            if width is None:
                raise InputError(f"{path}: no {net_name} metal holds the {layer0} segment ({x0}, {y0}) to ({x1}, {y1})")
            if kind == "cell pin":
                # The analysis puts a cell's whole current at one point of its pin, so the
                # figure says nothing of the cell's own metal.
                links = cell_links[net_name]
                cell_links[net_name] = (links[0] + 1, max(links[1], current * 1000 * scale))
                continue
            judged[net_name] += 1
            use = current * 1000 * scale / (limit(layer0) * width)
            key = (layer0, kind)
            if use > worst.get(key, (-1,))[0]:
                worst[key] = (use, f"{net_name} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {width:.2f} um, "
                                   f"{current * 1000 * scale:.3f} mA")
            over[key] += use > arguments.allowed

        # The analysis models every via, so a via missing from the file means lost lines.
        missing = [via for via in placed_vias if via["parts"] == 0]
        if missing:
            raise InputError(f"{path}: {len(missing)} vias of {net_name} are not in the file, the first "
                             f"{missing[0]['name']} at ({missing[0]['at'][0]:.2f}, {missing[0]['at'][1]:.2f})")
        via_counts[net_name] = len(placed_vias)
        for via in placed_vias:
            use = via["current"] * 1000 * scale / via["cuts"] / limit(via["cut"])
            key = (via["cut"], "via")
            if use > worst.get(key, (-1,))[0]:
                worst[key] = (use, f"{net_name} {via['name']} at ({via['at'][0]:.2f}, {via['at'][1]:.2f}), "
                                   f"{via['cuts']} cuts, {via['current'] * 1000 * scale:.3f} mA")
            over[key] += use > arguments.allowed

        # Taps: the vias of the cut layer just beneath each special pin of the net. The
        # rail stacks that also lie under a south tap carry the strap's current, not the tap's.
        for pin in sorted((pin for pin in pins if pin["net"] == net_name), key=lambda pin: pin["name"]):
            x0, y0, x1, y1 = pin["box"]
            cut = order[position[pin["layer"]] - 1]
            under = [via for via in placed_vias
                     if via["cut"] == cut and x0 <= via["at"][0] <= x1 and y0 <= via["at"][1] <= y1]
            if not under:
                raise InputError(f"tap {pin['name']} has no {cut} via under it")
            current = sum(via["current"] for via in under) * 1000
            cut_use = max(via["current"] * 1000 * scale / via["cuts"] / limit(via["cut"]) for via in under)
            pad_use = current * scale / limit(pin["layer"]) / min(x1 - x0, y1 - y0)
            taps.append(f"  {pin['name']:<10} ({(x0 + x1) / 2:8.2f}, {(y0 + y1) / 2:7.2f}) {current:7.2f} "
                        f"{current * scale:7.2f}  {sum(via['cuts'] for via in under):3d} {under[0]['cut']:<8} "
                        f"{cut_use:5.2f}  {pad_use:5.2f}")
        if not any(pin["net"] == net_name for pin in pins):
            raise InputError(f"{net_name} has no special pins in {arguments.def_file}")

    # Report
    print(f"{'layer':<10} {'kind':<10} {'worst':>6} {'over':>6}  where")
    for (layer, kind), (use, where) in sorted(worst.items(), key=lambda item: (position[item[0][0]], item[0][1])):
        print(f"{layer:<10} {kind:<10} {use:6.2f} {over[(layer, kind)]:6d}  {where}")
    for net_name in judged:
        count, largest = cell_links[net_name]
        print(f"{net_name}: {judged[net_name]} wire segments and {via_counts[net_name]} vias judged; "
              f"{count} links inside cell supply pins not judged, the largest {largest:.3f} mA")
    print(f"taps{'':<21} {'mA':>12} {f'x{scale:g}':>7}  cuts{'':<10} {'cuts':>5}  {'pad':>5}")
    for line in taps:
        print(line)
    for label in ("strap", "rail", "via"):
        items = [(use, layer, where) for (layer, kind), (use, where) in worst.items() if kind == label]
        if not items and label != "rail":
            raise InputError(f"no {label} carried current")
        if items:
            use, layer, where = max(items)
            print(f"worst {label}: {layer} {where}, {use:.2f} of the limit")
    wires = sum(count for (layer, kind), count in over.items() if kind != "via")
    cut_count = sum(count for (layer, kind), count in over.items() if kind == "via")
    largest = max(use for use, _ in worst.values())
    verdict = "PASS" if largest <= arguments.allowed else "FAIL"
    print(f"electromigration: {verdict}, worst {largest:.2f} of the DC limit (allowed {arguments.allowed:.2f}), "
          f"{wires} wire segments and {cut_count} vias over")
    return 0 if verdict == "PASS" else 1


def main():
    arguments = parse_arguments()
    try:
        return check(arguments)
    except InputError as error:
        print(f"electromigration: ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
