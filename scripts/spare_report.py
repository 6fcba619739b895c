#!/usr/bin/env python3
"""Spare cells of a routed DEF, held to the rules of their count, place, connections and reach, and told apart
into the spares that an ECO's edit lists use and the free ones."""

import argparse
import math
import os
import re
import sys
import traceback
from collections import Counter, defaultdict, namedtuple

# Every standard cell of the design within this distance of a cluster centre, in um
REACH = 150.0
# A cluster serves a unit when its centre lies this close to the unit's median cell position, in um
UNIT_REACH = 150.0

# Foreseen changes, as logic gates needed within reach of a unit
# Saturation takes 3 gates in each of counters 1 to 7
SATURATE_GATES = 3 * 7
# A one-compare change of the active-area cut takes 2 gates in each of the 3 bound units
CUT_BOUND_GATES = 2 * 3
# The same cut change takes 2 gates in each of the 18 window tests
CUT_WINDOW_GATES = 2 * 18
CHANGES = [
    ("saturating counters", "counters", SATURATE_GATES),
    ("cut change, bound units", "pairing", CUT_BOUND_GATES),
    ("cut change, window tests", "pairing", CUT_WINDOW_GATES),
]

DEFAULT_CLOCK = "clk"
SCAN_ENABLE = "scan_en"
PREFIX = "sg13g2_"
FILL = re.compile(r"^sg13g2_(fill|decap)_")
# Spares with no logic function of their own, which a gate count leaves out
NOT_GATES = re.compile(r"^(buf_|dlygate|antenna)")
SPARE_NAME = re.compile(r"^spare_([a-z]+[0-9]*)_([0-9]+)_(.+)$")
STRIP_REGION = re.compile(r"^(west|east|south|gap|channel[0-9]+)$")
BANK = re.compile(r"^u_bank\[([0-9]+)\]")
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Cells that a reset, scan enable or clock tree passes through, with their input pin
BUFFERS = [(re.compile(r"^sg13g2_(buf|inv)_"), "A")]
CLOCK_CELLS = BUFFERS + [(re.compile(r"^sg13g2_s?lgcp_"), "CLK")]

MUTATIONS = ("tie-load", "output", "missing-type", "unlisted-use")

# Edit lists
# A bare word may hold a bus index such as [3], which the router's Tcl keeps as
# written. Tcl would substitute any other bracket, a dollar, quote or backslash, or
# split the line at a semicolon, so a word with one is refused.
BARE_WORD = re.compile(r"(?:[^\s\[\]{}$\\\";]|\[[0-9]+\])+")
PIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")
EDIT_WORDS = {"eco_free": 3, "eco_connect": 4}

Master = namedtuple("Master", "width height kind pins")
Component = namedtuple("Component", "master x y orient status")
Edit = namedtuple("Edit", "kind inst pin source where")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"([0-9]+)", name)]


# Settings
def tcl_words(text):
    """Words of a Tcl list, one level of braces taken off."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            end = closing_brace(text, index)
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def closing_brace(text, start):
    depth = 0
    index = start
    while index < len(text):
        if text[index] == "\\":
            index += 2
            continue
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index
        index += 1
    raise InputError(f"unbalanced braces after: {text[start:start + 40]!r}")


def read_settings(path):
    """The `set NAME VALUE` lines of the layout settings, a braced value as its list of words."""
    text = read_text(path)
    settings = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        start = match.end()
        if text.startswith("{", start):
            settings[match[1]] = tcl_words(text[start + 1:closing_brace(text, start)])
        else:
            settings[match[1]] = re.match(r"\S+", text[start:])[0]
    return settings


def setting(settings, name, group=1):
    value = settings.get(name)
    if value is None:
        raise InputError(f"the settings have no {name}")
    if group == 1:
        return value
    if isinstance(value, str) or len(value) % group:
        raise InputError(f"{name} is not a list of {group}-word items")
    return [value[index:index + group] for index in range(0, len(value), group)]


# Edit lists
def list_words(line):
    """Words of one edit-list line, or None where Tcl would read the line otherwise."""
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        if line[index] == "{":
            end = line.find("}", index)
            if end < 0 or re.search(r"[{\\]", line[index + 1:end]):
                return None
            words.append(line[index + 1:end])
            index = end + 1
        else:
            match = BARE_WORD.match(line, index)
            if not match:
                return None
            words.append(match[0])
            index = match.end()
        if index < len(line) and not line[index].isspace():
            return None
    return words


def source_pin(source):
    """The (instance, pin) of an INST/PIN source, or None for a net name."""
    if source is None or "/" not in source:
        return None
    inst, _, pin = source.rpartition("/")
    return inst, pin


def read_edit_list(path):
    edits = []
    for number, line in enumerate(read_text(path).split("\n"), 1):
        line = line.rstrip("\r")
        text = line.strip()
        # A trailing backslash carries a Tcl line, a comment included, on to the next.
        if (len(line) - len(line.rstrip("\\"))) % 2:
            raise InputError(f"{path} line {number} ends in a backslash, which joins it to the next line")
        if not text or text.startswith("#"):
            continue
        words = list_words(text)
        form = words and words[0] in EDIT_WORDS and len(words) == EDIT_WORDS[words[0]] and all(words) \
            and PIN_NAME.match(words[2])
        source = words[3] if form and len(words) == 4 else None
        if form and source_pin(source):
            inst, pin = source_pin(source)
            form = inst and PIN_NAME.match(pin)
        if not form:
            raise InputError(f"{path} line {number} is no eco_free INST PIN or eco_connect INST PIN SOURCE: {text}")
        edits.append(Edit(words[0][len("eco_"):], words[1], words[2], source, f"{path} line {number}"))
    if not edits:
        raise InputError(f"{path} holds no edit")
    return edits


def edit_instances(edit):
    pin = source_pin(edit.source)
    return [edit.inst] + ([pin[0]] if pin else [])


def edit_nets(edits):
    """Where the edits leave each pin that they name: None for no net, or a key that the pins ending on one
    net share. The key is ("net", NAME) for a net given by name, ("pin", INST, PIN) for the net that the
    pin stood on before the edits, and ("new", INST, PIN) for the net made for a source pin on no net."""
    state = {}
    for edit in edits:
        if edit.kind == "free":
            state[(edit.inst, edit.pin)] = None
            continue
        pin = source_pin(edit.source)
        if pin is None:
            key = ("net", edit.source)
        elif pin in state:
            key = state[pin] or ("new",) + pin
            state[pin] = key
        else:
            key = ("pin",) + pin
        state[(edit.inst, edit.pin)] = key
    return state


# LEF
def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        text = read_text(path)
        for site in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site[2])
            if size:
                sites[site[1]] = (float(size[1]), float(size[2]))
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = macro[2]
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            if not size or not kind:
                raise InputError(f"{path}: macro {macro[1]} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin[2])
                use = re.search(r"USE\s+(\w+)", pin[2])
                pins[pin[1]] = (direction[1] if direction else "INOUT", use[1] if use else "SIGNAL")
            masters[macro[1]] = Master(float(size[1]), float(size[2]), kind[1], pins)
    return masters, sites


# DEF
def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS line")
    units = int(units[1])

    def section(name):
        header = re.search(rf"^{name} (\d+) ;", text, re.M)
        end = text.find(f"\nEND {name}", header.end()) if header else -1
        if end < 0:
            raise InputError(f"{path} has no complete {name} section")
        return int(header[1]), text[header.end():end]

    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(row[2]) / units, int(row[3]) / units
        rows.append((x, y, x + int(row[4]) * int(row[6]) / units, row[1]))
    if not rows:
        raise InputError(f"{path} has no rows")

    count, body = section("COMPONENTS")
    components = {}
    for item in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", body, re.M):
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item[3])
        if placed:
            components[item[1].replace("\\", "")] = Component(item[2], int(placed[2]) / units, int(placed[3]) / units,
                                                              placed[4], placed[1])
        else:
            components[item[1].replace("\\", "")] = Component(item[2], None, None, None, "UNPLACED")
    if len(components) != count:
        raise InputError(f"{path}: {len(components)} of the {count} components read")

    count, body = section("PINS")
    pins = {}
    for item in re.finditer(r"^\s*- (\S+) \+ NET (\S+)([^;]*);", body, re.M):
        direction = re.search(r"\+ DIRECTION (\w+)", item[3])
        pins[item[1]] = (item[2], direction[1] if direction else "INOUT")
    if len(pins) != count:
        raise InputError(f"{path}: {len(pins)} of the {count} pins read")

    count, body = section("NETS")
    nets = {}
    for item in re.finditer(r"^\s*- (\S+)([^;]*);", body, re.M):
        head = item[2].split("+", 1)[0]
        if TERM.sub("", head).strip():
            raise InputError(f"{path}: cannot read the connections of net {item[1]}")
        nets[item[1].replace("\\", "")] = [(component.replace("\\", ""), pin) for component, pin in TERM.findall(head)]
    if len(nets) != count:
        raise InputError(f"{path}: {len(nets)} of the {count} nets read")
    return rows, components, pins, nets


def box_of(component, master):
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def centre_of(component, master):
    x0, y0, x1, y1 = box_of(component, master)
    return (x0 + x1) / 2, (y0 + y1) / 2


# Bad inputs
def mutate(kind, components, nets, masters, tie_master):
    """Spoils the parsed layout in one place, to see the report fail, and says what it did."""
    matches = [SPARE_NAME.match(name) for name in components]
    first = min((f"spare_{match[1]}_{match[2]}" for match in matches if match), key=natural)
    cells = sorted((name for name in components if name.startswith(first + "_")), key=natural)
    terms = {(component, pin): net for net, items in nets.items() for component, pin in items}
    if kind == "tie-load":
        ties = [name for name in cells if components[name].master == tie_master]
        output = next(pin for pin, (direction, _) in masters[tie_master].pins.items() if direction == "OUTPUT")
        keep, spoil = terms[(ties[0], output)], terms[(ties[1], output)]
        moved = [term for term in nets[spoil] if term != (ties[1], output)]
        nets[keep] += moved
        nets[spoil] = [(ties[1], output)]
        return f"the {len(moved)} pins of {spoil} moved onto {keep}"
    if kind == "output":
        for name in cells:
            master = masters[components[name].master]
            if "CLK" in master.pins or components[name].master == tie_master:
                continue
            pin = next((pin for pin, (direction, _) in master.pins.items() if direction == "OUTPUT"), None)
            if pin:
                nets[f"{first}_mutated"] = [(name, pin)]
                return f"{name} {pin} put on a new net {first}_mutated"
    if kind == "missing-type":
        counts = Counter(components[name].master for name in cells)
        name = next(name for name in cells if counts[components[name].master] == 1)
        del components[name]
        removed = 0
        for net, items in nets.items():
            kept = [term for term in items if term[0] != name]
            removed += len(items) - len(kept)
            nets[net] = kept
        return f"{name} and its {removed} connections deleted"
    raise InputError(f"mutation {kind} found nothing to spoil")


def plant_use(components, nets, masters, tie_master):
    """Wires one spare input as an edit would, off its tie and onto the Q net of the nearest register of the
    design, for a layout whose edit list is empty, and says what it did."""
    terms = {(component, pin): net for net, items in nets.items() for component, pin in items}
    spare = None
    for name in sorted(components, key=natural):
        component = components[name]
        master = masters[component.master]
        if not SPARE_NAME.match(name) or component.master == tie_master or "CLK" in master.pins or component.x is None:
            continue
        pin = next((pin for pin, (direction, use) in master.pins.items()
                    if direction == "INPUT" and use == "SIGNAL" and (name, pin) in terms), None)
        if pin:
            spare = (name, pin)
            break
    if spare is None:
        raise InputError("mutation unlisted-use: no spare gate has an input on a net")
    name, pin = spare
    x, y = centre_of(components[name], masters[components[name].master])

    nearest = None
    for other, component in components.items():
        master = masters[component.master]
        net = terms.get((other, "Q"))
        if other.startswith("spare_") or component.x is None or "CLK" not in master.pins or net is None:
            continue
        cx, cy = centre_of(component, master)
        distance = math.hypot(cx - x, cy - y)
        if nearest is None or distance < nearest[0]:
            nearest = (distance, other, net)
    if nearest is None:
        raise InputError("mutation unlisted-use: no register of the design has its Q on a net")
    distance, driver, net = nearest
    tie_net = terms[spare]
    nets[tie_net].remove(spare)
    nets[net].append(spare)
    return f"{name} {pin} moved from {tie_net} onto {net}, which {driver} drives {distance:.1f} um away"


def report(args):
    lines = []
    faults = []

    def say(text=""):
        lines.append(text)

    def fault(text):
        faults.append(text)

    # Inputs
    settings = {}
    for path in args.settings or ["flow/settings.tcl"]:
        settings.update(read_settings(path))
    mix = [(word, int(count)) for word, count in setting(settings, "spare_cluster", 2)]
    tie_type = setting(settings, "spare_tie")
    tie_master = PREFIX + tie_type
    tie_limit = int(setting(settings, "spare_tie_pins"))
    units = [(region, pattern, clock) for region, pattern, _, clock in setting(settings, "spare_units", 4)]
    unit_clock = {region: clock for region, _, clock in units}
    reset_units = setting(settings, "spare_reset_units", 2)
    edits = [edit for path in args.edit_list or [] for edit in read_edit_list(path)]

    lefs = args.lef
    if not lefs:
        if "FLOW_HOME" not in os.environ or "PDK_ROOT" not in os.environ:
            raise InputError("FLOW_HOME and PDK_ROOT must be set, or the LEF files given with --lef")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef"),
                os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                             "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")]
    masters, sites = read_lef(lefs)
    for word, _ in mix + [(tie_type, 1)]:
        if PREFIX + word not in masters:
            raise InputError(f"the mix names {PREFIX + word}, which no LEF file holds")

    rows, components, pins, nets = read_def(args.def_file)
    unknown = {component.master for component in components.values()} - set(masters)
    if unknown:
        raise InputError(f"{len(unknown)} masters of the DEF are in no LEF file, such as {sorted(unknown)[0]}")
    if args.mutate == "unlisted-use" and edits:
        dropped = next((name for edit in edits for name in edit_instances(edit)
                        if name.startswith("spare_") and name in components), None)
        if dropped is None:
            raise InputError("mutation unlisted-use: the edit list names no spare cell of the layout")
        kept = [edit for edit in edits if dropped not in edit_instances(edit)]
        say(f"mutation unlisted-use: {dropped} dropped from the edit list with the {len(edits) - len(kept)} edits "
            f"that name it")
        edits = kept
    elif args.mutate == "unlisted-use":
        say(f"mutation unlisted-use: {plant_use(components, nets, masters, tie_master)}")
    elif args.mutate:
        say(f"mutation {args.mutate}: {mutate(args.mutate, components, nets, masters, tie_master)}")
    net_of = {}
    for net, items in nets.items():
        for term in items:
            if term[0] != "PIN" and term[0] not in components:
                raise InputError(f"net {net} names {term[0]}, which is no component")
            net_of[term] = net

    # Cell groups
    def kind_of(master_name):
        if master_name == tie_master:
            return "tie"
        return "flop" if "CLK" in masters[master_name].pins else "logic"

    def held_pins(master_name):
        if kind_of(master_name) == "flop":
            return ["D"]
        return [pin for pin, (direction, use) in masters[master_name].pins.items()
                if direction == "INPUT" and use == "SIGNAL"]

    def type_of(master_name):
        return master_name[len(PREFIX):] if master_name.startswith(PREFIX) else master_name

    spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    if not spares:
        raise InputError(f"{args.def_file} holds no spare cells")
    macros = {name: component for name, component in components.items() if masters[component.master].kind == "BLOCK"}
    design = {name: component for name, component in components.items()
              if name not in spares and masters[component.master].kind.startswith("CORE")
              and "SPACER" not in masters[component.master].kind and not FILL.match(component.master)}

    named = set()
    for edit in edits:
        named.add((edit.inst, edit.pin))
        if source_pin(edit.source):
            named.add(source_pin(edit.source))
    used = sorted({name for edit in edits for name in edit_instances(edit) if name in spares}, key=natural)

    clusters = defaultdict(list)
    cluster_of = {}
    for name in sorted(spares, key=natural):
        match = SPARE_NAME.match(name)
        if not match:
            fault(f"{name} is not named spare_<region>_<n>_<type>")
            continue
        prefix = f"spare_{match[1]}_{match[2]}"
        clusters[prefix].append(name)
        cluster_of[name] = prefix
    region_of = {prefix: SPARE_NAME.match(cells[0])[1] for prefix, cells in clusters.items()}

    unit_order = [region for region, _, _ in units]

    def region_key(region):
        if region in unit_order:
            return (0, unit_order.index(region), 0)
        bank = re.match(r"^bank([0-9]+)$", region)
        if bank:
            return (1, int(bank[1]), 0)
        return (2, 0, natural(region))

    ordered = sorted(clusters, key=lambda prefix: (region_key(region_of[prefix]), natural(prefix)))
    banks = {}
    for name in macros:
        match = BANK.match(name)
        if match:
            banks[f"bank{match[1]}"] = name
        else:
            fault(f"macro {name} has no bank number in its name, so its pin-edge cluster can't be found")
    for prefix in ordered:
        region = region_of[prefix]
        if region not in unit_order and region not in banks and not STRIP_REGION.match(region):
            fault(f"cluster {prefix} is in region {region}, which is no unit, bank, channel or strip")

    # Expected mix, with the ties packed as the layout stage packs them
    expected = Counter()
    load, ties = tie_limit, 0
    for word, count in mix:
        expected[word] += count
        for _ in range(count):
            held = len(held_pins(PREFIX + word))
            if load + held > tie_limit:
                ties += 1
                load = 0
            load += held
    expected[tie_type] = ties

    say(f"spare report of {args.def_file}: {len(clusters)} clusters, {len(spares)} spare cells; a cluster holds "
        f"{sum(expected.values())} cells, {ties} of them {tie_type}")
    say()

    # 1. Count
    area_of = {name: masters[spares[name].master].width * masters[spares[name].master].height for name in spares}
    say("Spare cells by type")
    say(f"  {'type':<16} {'cells':>6} {'area um2':>10}")
    by_type = defaultdict(list)
    for name, component in spares.items():
        by_type[type_of(component.master)].append(name)
    for word in sorted(by_type):
        say(f"  {word:<16} {len(by_type[word]):>6} {sum(area_of[name] for name in by_type[word]):>10.1f}")
    spare_area = sum(area_of.values())
    say(f"  {'total':<16} {len(spares):>6} {spare_area:>10.1f}")
    say()
    say("Clusters and spare cells by region")
    say(f"  {'region':<12} {'clusters':>8} {'cells':>6}")
    by_region = defaultdict(list)
    for prefix in ordered:
        by_region[region_of[prefix]].append(prefix)
    for region in sorted(by_region, key=region_key):
        say(f"  {region:<12} {len(by_region[region]):>8} {sum(len(clusters[p]) for p in by_region[region]):>6}")
    say(f"  {'total':<12} {len(clusters):>8} {sum(len(cells) for cells in clusters.values()):>6}")
    say()

    # 2. Places
    centres = {}
    boxes = {}
    unplaced = [name for name in spares if spares[name].x is None]
    for name in unplaced:
        fault(f"spare {name} is not placed")
    for name in spares:
        if spares[name].x is not None and spares[name].status != "FIXED":
            fault(f"spare {name} is {spares[name].status}, not FIXED")
    for prefix in ordered:
        placed = [box_of(spares[name], masters[spares[name].master]) for name in clusters[prefix]
                  if spares[name].x is not None]
        if not placed:
            continue
        box = (min(b[0] for b in placed), min(b[1] for b in placed), max(b[2] for b in placed), max(b[3] for b in placed))
        boxes[prefix] = box
        centres[prefix] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    if not centres:
        raise InputError(f"{args.def_file} places no spare cluster")
    say("Cluster places (centre and bounding box in um)")
    say(f"  {'cluster':<20} {'region':<10} {'x':>8} {'y':>8}   box")
    for prefix in ordered:
        if prefix in boxes:
            box = boxes[prefix]
            say(f"  {prefix:<20} {region_of[prefix]:<10} {centres[prefix][0]:>8.1f} {centres[prefix][1]:>8.1f}   "
                f"({box[0]:.2f}, {box[1]:.2f}) ({box[2]:.2f}, {box[3]:.2f})")
    say()
    say("Pin-edge clusters: distance from the cluster centre to the macro's outline")
    for region in sorted(banks, key=region_key):
        macro = macros[banks[region]]
        found = [prefix for prefix in by_region.get(region, []) if prefix in centres]
        if len(found) != 1:
            fault(f"macro {banks[region]} has {len(found)} pin-edge clusters ({region}), not 1")
            continue
        x0, y0, x1, y1 = box_of(macro, masters[macro.master])
        x, y = centres[found[0]]
        gap = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
        say(f"  {banks[region]:<32} {found[0]:<20} {gap:>6.1f} um")
    say()

    # 3. Reach
    points = list(centres.values())
    names = list(centres)
    farthest = None
    beyond = []
    not_placed = 0
    nearest = {}
    for name, component in design.items():
        if component.x is None:
            not_placed += 1
            continue
        x, y = centre_of(component, masters[component.master])
        distance, index = min((math.hypot(x - cx, y - cy), index) for index, (cx, cy) in enumerate(points))
        nearest[name] = (distance, index, x, y)
        item = (distance, name, x, y, names[index])
        if farthest is None or distance > farthest[0]:
            farthest = item
        if distance > REACH:
            beyond.append(item)
    if not_placed:
        fault(f"{not_placed} standard cells of the design are not placed")
    if farthest is None:
        raise InputError(f"{args.def_file} places no standard cell of the design")
    beyond.sort(reverse=True)
    say(f"Reach: largest distance from a standard cell of the design to the nearest cluster centre "
        f"(cell centres, fill and macros left out), limit {REACH:g} um")
    say(f"  {len(design) - not_placed} cells, the farthest {farthest[1]} at ({farthest[2]:.1f}, "
        f"{farthest[3]:.1f}), {farthest[0]:.1f} um from {farthest[4]}")
    for distance, name, x, y, nearest in beyond[:10]:
        say(f"  beyond: {name} at ({x:.1f}, {y:.1f}), {distance:.1f} um from {nearest}")
    if beyond:
        stems = Counter(re.match(r"[A-Za-z_]*", item[1])[0].rstrip("_") or "other" for item in beyond)
        say(f"  beyond by name: {', '.join(f'{stem} {count}' for stem, count in stems.most_common())}")
    if beyond:
        fault(f"reach: {len(beyond)} standard cells lie more than {REACH:g} um from every cluster centre, "
              f"the farthest {beyond[0][1]} at {beyond[0][0]:.1f} um")
    say()

    # 4. Ties
    def driver_of(net):
        for component, pin in nets.get(net, ()):
            if component == "PIN":
                if pins.get(pin, (None, None))[1] == "INPUT":
                    return ("PIN", pin)
            elif masters[components[component].master].pins.get(pin, ("",))[0] == "OUTPUT":
                return (component, pin)
        return None

    tie_loads = {}
    for name in spares:
        if spares[name].master != tie_master:
            continue
        output = next(pin for pin, (direction, _) in masters[tie_master].pins.items() if direction == "OUTPUT")
        net = net_of.get((name, output))
        tie_loads[name] = len(nets[net]) - 1 if net else 0
        if tie_loads[name] > tie_limit:
            fault(f"tie {name} holds {tie_loads[name]} pins, over {tie_limit}")
    held_count = 0
    listed_inputs = 0
    for name in spares:
        master_name = spares[name].master
        if master_name == tie_master or name not in cluster_of:
            continue
        for pin in held_pins(master_name):
            net = net_of.get((name, pin))
            if (name, pin) in named:
                listed_inputs += 1
                if net is None:
                    fault(f"used spare input {name} {pin} is left open")
                continue
            held_count += 1
            if net is None:
                fault(f"spare input {name} {pin} is open, not on a tie")
                continue
            driver = driver_of(net)
            if not driver or driver[0] == "PIN" or components[driver[0]].master != tie_master \
                    or cluster_of.get(driver[0]) != cluster_of[name]:
                fault(f"spare input {name} {pin} is on {net}, not on a tie net of {cluster_of[name]}")
    say(f"Tie cells: {len(tie_loads)}, limit {tie_limit} pins each")
    if tie_loads:
        largest = max(tie_loads, key=lambda name: (tie_loads[name], natural(name)))
        say(f"  largest load {tie_loads[largest]} pins ({largest})")
        say("  ties by load: " + ", ".join(f"{load} pins {count}" for load, count in
                                             sorted(Counter(tie_loads.values()).items(), reverse=True)))
    say(f"  {held_count} logic inputs and flop D pins checked for a tie of their own cluster")
    if listed_inputs:
        say(f"  {plural(listed_inputs, 'input')} of used spares named by the edit list, held to the list instead")
    say()

    # 5. Outputs
    outputs = 0
    listed_outputs = 0
    for name in spares:
        master = masters[spares[name].master]
        if kind_of(spares[name].master) != "logic":
            continue
        for pin, (direction, use) in master.pins.items():
            if direction in ("OUTPUT", "INOUT") and use == "SIGNAL":
                if (name, pin) in named:
                    listed_outputs += 1
                    continue
                outputs += 1
                if (name, pin) in net_of:
                    fault(f"spare output {name} {pin} is on net {net_of[(name, pin)]}")
    say(f"Logic outputs: {outputs} checked to be on no net")
    if listed_outputs:
        say(f"  {plural(listed_outputs, 'output')} of used spares named by the edit list, held to the list instead")
    say()

    # 6. Mix
    short = 0
    for prefix in ordered:
        found = Counter(type_of(spares[name].master) for name in clusters[prefix])
        for word in sorted(set(found) | set(expected)):
            if found[word] < expected[word]:
                fault(f"cluster {prefix} lacks {word} ({found[word]} of {expected[word]})")
                short += 1
            elif found[word] > expected[word]:
                fault(f"cluster {prefix} has an extra {word} ({found[word]} of {expected[word]})")
                short += 1
        for name in clusters[prefix]:
            word = type_of(spares[name].master)
            suffix = SPARE_NAME.match(name)[3]
            if word == tie_type or expected[word] > 1:
                allowed = {f"{word}_{copy}" for copy in range(expected[word])}
            else:
                allowed = {word}
            if expected[word] and suffix not in allowed:
                fault(f"{name} is named for another cell than its {spares[name].master}")
    say(f"Cluster mix: {', '.join(f'{count} {word}' for word, count in expected.items())}")
    say(f"  {len(ordered)} clusters checked, {short} differences")
    say()

    # 7. Flops
    roots = {}

    def root_of(net, through):
        key = (net, through is CLOCK_CELLS)
        if key in roots:
            return roots[key]
        seen = set()
        current = net
        result = (current, None)
        while current not in seen:
            seen.add(current)
            driver = driver_of(current)
            result = (current, driver)
            if driver is None or driver[0] == "PIN":
                break
            master_name = components[driver[0]].master
            pin = next((pin for pattern, pin in through if pattern.match(master_name)), None)
            if pin is None or (driver[0], pin) not in net_of:
                break
            current = net_of[(driver[0], pin)]
        roots[key] = result
        return result

    def tied(net):
        driver = driver_of(net)
        return driver is not None and driver[0] != "PIN" and re.match(r"^sg13g2_tie", components[driver[0]].master)

    reset_roots = {}
    for clock, pattern in reset_units:
        found = Counter(root_of(net_of[(name, "RESET_B")], BUFFERS)[0] for name in design
                        if re.search(pattern, name) and (name, "RESET_B") in net_of)
        if not found:
            fault(f"no register matching {pattern} has a reset, so the {clock} reset tree is unknown")
        reset_roots[clock] = found
    flops = sorted((name for name in spares if kind_of(spares[name].master) == "flop" and name in cluster_of),
                   key=natural)
    on_clock = Counter()
    leaves = defaultdict(set)
    on_reset = Counter()
    wanted = Counter()
    scan_ok = 0
    for name in flops:
        clock = unit_clock.get(region_of[cluster_of[name]], DEFAULT_CLOCK)
        wanted[clock] += 1
        nets_of = {}
        for pin in ("CLK", "RESET_B", "SCE", "SCD", "Q"):
            net = net_of.get((name, pin))
            if net is None:
                fault(f"spare flop {name} {pin} is open")
            elif pin != "Q" and tied(net):
                fault(f"spare flop {name} {pin} is on the tie net {net}")
            else:
                nets_of[pin] = net
        if "CLK" in nets_of:
            root, driver = root_of(nets_of["CLK"], CLOCK_CELLS)
            source = driver[1] if driver and driver[0] == "PIN" else None
            if source is None:
                fault(f"spare flop {name} CLK traces back to {driver[0] if driver else 'no driver'} on {root}, "
                      f"not to a clock port")
            else:
                on_clock[source] += 1
                leaves[source].add(nets_of["CLK"])
                if source != clock:
                    fault(f"spare flop {name} is clocked from {source}, not {clock}")
        if "RESET_B" in nets_of:
            root = root_of(nets_of["RESET_B"], BUFFERS)[0]
            on_reset[(clock, root)] += 1
            if reset_roots.get(clock) and root not in reset_roots[clock]:
                fault(f"spare flop {name} RESET_B is on the tree of {root}, not on the {clock} reset tree")
        if "SCE" in nets_of:
            driver = root_of(nets_of["SCE"], BUFFERS)[1]
            if driver != ("PIN", SCAN_ENABLE):
                fault(f"spare flop {name} SCE does not trace back to {SCAN_ENABLE}")
        if "SCD" in nets_of and "Q" in nets_of:
            if driver_of(nets_of["SCD"]) is None:
                fault(f"spare flop {name} SCD is on {nets_of['SCD']}, which has no driver")
            elif len(nets[nets_of["Q"]]) < 2:
                fault(f"spare flop {name} Q drives nothing, so the flop is off its scan chain")
            else:
                scan_ok += 1
    say(f"Spare flops: {len(flops)}, traced through buffers, inverters and clock gates as far as the DEF goes")
    say(f"  {'clock':<8} {'flops':>6} {'leaf nets':>10} {'expected':>9}")
    for clock in sorted(set(on_clock) | set(wanted)):
        say(f"  {clock:<8} {on_clock[clock]:>6} {len(leaves[clock]):>10} {wanted[clock]:>9}")
    for (clock, root), count in sorted(on_reset.items()):
        say(f"  RESET_B on the tree of {root} ({clock} reset tree): {count}")
    say(f"  SCD and Q stitched: {scan_ok} of {len(flops)}")
    say()

    # 8. Used spares
    def is_gate(name):
        return kind_of(spares[name].master) == "logic" and not NOT_GATES.match(type_of(spares[name].master))

    def signal_pins(name):
        return [pin for pin, (_, use) in masters[spares[name].master].pins.items() if use == "SIGNAL"]

    def use_of(name):
        """How a spare is wired as a used one, or None where it is wired as a free one."""
        master_name = spares[name].master
        if kind_of(master_name) == "logic":
            for pin, (direction, use) in masters[master_name].pins.items():
                net = net_of.get((name, pin))
                if direction in ("OUTPUT", "INOUT") and use == "SIGNAL" and net and len(nets[net]) > 1:
                    return f"{pin} drives {net}, which has {plural(len(nets[net]) - 1, 'other pin')}"
        if kind_of(master_name) != "tie":
            for pin in held_pins(master_name):
                net = net_of.get((name, pin))
                if net and not tied(net):
                    return f"{pin} is on {net}, which no tie cell drives"
        return None

    used_set = set(used)
    for name in sorted(spares, key=natural):
        wiring = None if name in used_set else use_of(name)
        if wiring:
            fault(f"spare {name} is wired as a used spare ({wiring}), but no edit list names it")

    # The layout must hold each pin where the edits leave it.
    missing = set()
    for edit in edits:
        terms = [(edit.inst, edit.pin)] + ([source_pin(edit.source)] if source_pin(edit.source) else [])
        for inst, pin in terms:
            if inst in missing:
                continue
            if inst not in components:
                fault(f"{edit.where} names {inst}, which is no cell of the layout")
                missing.add(inst)
            elif pin not in masters[components[inst].master].pins:
                fault(f"{edit.where} names pin {pin} of {inst}, which its {components[inst].master} lacks")
                missing.add(inst)
        if edit.source and not source_pin(edit.source) and edit.source not in nets:
            fault(f"{edit.where} names the net {edit.source}, which the layout lacks")
    state = edit_nets(edits)
    groups = defaultdict(list)
    for term, key in state.items():
        if term[0] in missing:
            continue
        if key is None:
            if term in net_of:
                fault(f"{term[0]} {term[1]} is on {net_of[term]}, but the edit list leaves it on no net")
        else:
            groups[key].append(term)
    followed = 0
    for key, terms in groups.items():
        if key[0] == "pin" and key[1:] not in state:
            terms.append(key[1:])
        if any(inst in missing for inst, _ in terms):
            continue
        found = {net_of.get(term) for term in terms}
        wanted = key[1] if key[0] == "net" else None
        if None in found or len(found) > 1 or (wanted and found != {wanted}):
            pins = " and ".join(f"{inst} {pin}" for inst, pin in terms)
            places = " and ".join(net_of.get(term, "no net") for term in terms)
            fault(f"the edit list puts {pins} on {wanted or 'one net'}, but the layout has them on {places}")
        else:
            followed += len(terms)

    if not args.edit_list:
        say("Used spares: no edit list given, so every spare is held to the rules of a free one")
        say()
    else:
        say(f"Used spares: {len(used)} named by the edit list ({', '.join(args.edit_list)}, {len(edits)} edits), "
            f"{sum(is_gate(name) for name in used)} of them logic gates")
        say(f"  {followed} pins found where the edits leave them")
        for prefix in ordered:
            found = Counter(type_of(spares[name].master) for name in clusters[prefix] if name in used_set)
            if found:
                say(f"  {prefix:<20} {sum(found.values()):>3}   "
                    + ", ".join(f"{count} {word}" for word, count in sorted(found.items())))
        say(f"  {'spare':<32} {'type':<14} pins and their nets")
        for name in used:
            pins_on = ", ".join(f"{pin} {net_of.get((name, pin), 'open')}" for pin in signal_pins(name))
            say(f"  {name:<32} {type_of(spares[name].master):<14} {pins_on}")
        say()

        # 9. Free spares
        say("Free spares by region")
        say(f"  {'region':<12} {'clusters':>8} {'cells':>6} {'used':>6} {'free':>6} {'free gates':>11}")
        for region in sorted(by_region, key=region_key):
            cells = [name for prefix in by_region[region] for name in clusters[prefix]]
            taken = sum(name in used_set for name in cells)
            gates = sum(is_gate(name) and name not in used_set for name in cells)
            say(f"  {region:<12} {len(by_region[region]):>8} {len(cells):>6} {taken:>6} {len(cells) - taken:>6} "
                f"{gates:>11}")
        free_gates = sum(is_gate(name) and name not in used_set for name in spares)
        say(f"  {'total':<12} {len(clusters):>8} {len(spares):>6} {len(used):>6} {len(spares) - len(used):>6} "
            f"{free_gates:>11}")
        for region in sorted(by_region, key=region_key):
            cells = [name for prefix in by_region[region] for name in clusters[prefix]]
            if not used_set.intersection(cells):
                continue
            say(f"  {region}: cells by type")
            say(f"    {'type':<16} {'cells':>6} {'used':>6} {'free':>6}")
            for word in sorted({type_of(spares[name].master) for name in cells}):
                of_type = [name for name in cells if type_of(spares[name].master) == word]
                taken = sum(name in used_set for name in of_type)
                say(f"    {word:<16} {len(of_type):>6} {taken:>6} {len(of_type) - taken:>6}")
        say()

        # A cluster that has lost every cell of a type moves only the cells that it was nearest to.
        say(f"Reach by type: largest distance from a standard cell of the design to the nearest cluster centre that "
            f"still holds a free cell of the type")
        say(f"  {'type':<16} {'clusters':>8} {'reach um':>9}   farthest")
        unchanged = []
        for word in sorted(by_type):
            if by_type[word] and spares[by_type[word][0]].master == tie_master:
                continue
            holding = {index for index, prefix in enumerate(names)
                       if any(type_of(spares[name].master) == word and name not in used_set
                              for name in clusters[prefix])}
            if len(holding) == len(names):
                unchanged.append(word)
                continue
            if not holding:
                say(f"  {word:<16} {0:>8} {'-':>9}   no free cell left")
                continue
            worst = None
            for name, (distance, index, x, y) in nearest.items():
                if index not in holding:
                    distance, index = min((math.hypot(x - centres[names[other]][0], y - centres[names[other]][1]),
                                           other) for other in holding)
                if worst is None or distance > worst[0]:
                    worst = (distance, name, names[index])
            say(f"  {word:<16} {len(holding):>8} {worst[0]:>9.1f}   {worst[1]} from {worst[2]}")
        if unchanged:
            say(f"  {len(names)} clusters, {farthest[0]:.1f} um as above: {', '.join(unchanged)}")
        say()

    # 10. Units
    say(f"Spares within reach of each unit: {'free ' if args.edit_list else ''}logic gates (no buffers, delay cells "
        f"or diodes) and flops of the clusters whose centre lies within {UNIT_REACH:g} um of the unit's median cell "
        f"position (median x and median y of its standard cells)")
    used_column = f" {'used':>5}" if args.edit_list else ""
    say(f"  {'unit':<10} {'cells':>6} {'median x':>9} {'median y':>9} {'clusters':>9} {'gates':>6} {'flops':>6}"
        f"{used_column}")
    gates_near = {}
    for region, pattern, _ in units:
        members = [design[name] for name in design if re.search(pattern, name) and design[name].x is not None]
        if not members:
            fault(f"unit {region}: no standard cell matches {pattern}")
            continue
        points = [centre_of(member, masters[member.master]) for member in members]
        xs, ys = sorted(point[0] for point in points), sorted(point[1] for point in points)
        x, y = xs[len(xs) // 2], ys[len(ys) // 2]
        near = [prefix for prefix, (cx, cy) in centres.items() if math.hypot(cx - x, cy - y) <= UNIT_REACH]
        cells = [name for prefix in near for name in clusters[prefix]]
        gates = sum(is_gate(name) and name not in used_set for name in cells)
        flop_count = sum(kind_of(spares[name].master) == "flop" and name not in used_set for name in cells)
        gates_near[region] = gates
        used_column = f" {sum(name in used_set for name in cells):>5}" if args.edit_list else ""
        say(f"  {region:<10} {len(members):>6} {x:>9.1f} {y:>9.1f} {len(near):>9} {gates:>6} {flop_count:>6}"
            f"{used_column}")
    say("Foreseen changes")
    say(f"  {'change':<26} {'unit':<10} {'needed':>7} {'available':>10}")
    for change, region, need in CHANGES:
        if region not in gates_near:
            fault(f"change {change}: unit {region} is not in spare_units or has no cells")
            continue
        verdict = "PASS" if gates_near[region] >= need else "FAIL"
        say(f"  {change:<26} {region:<10} {need:>7} {gates_near[region]:>10}   {verdict}")
        if verdict == "FAIL":
            fault(f"change {change}: {gates_near[region]} spare gates within {UNIT_REACH:g} um of {region}, "
                  f"{need} needed")
    say()

    # 11. Utilization
    x0, y0 = min(row[0] for row in rows), min(row[1] for row in rows)
    x1 = max(row[2] for row in rows)
    missing_sites = {row[3] for row in rows} - set(sites)
    if missing_sites:
        raise InputError(f"no LEF file defines the site {sorted(missing_sites)[0]}")
    y1 = max(row[1] + sites[row[3]][1] for row in rows)
    core = (x1 - x0) * (y1 - y0)
    used = sum(masters[c.master].width * masters[c.master].height for c in components.values()
               if "SPACER" not in masters[c.master].kind and not FILL.match(c.master))
    say(f"Utilization of the {x1 - x0:.1f} x {y1 - y0:.1f} um core (macros counted, fill left out)")
    say(f"  without spares {100 * (used - spare_area) / core:6.2f}%")
    say(f"  with spares    {100 * used / core:6.2f}%")
    say(f"  spare area     {spare_area:.0f} um2 ({spare_area / 1e6:.4f} mm2)")
    say()

    for text in faults:
        say(f"FAULT {text}")
    say(f"spare report: FAIL, {len(faults)} faults" if faults else "spare report: PASS")
    return lines, 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--settings", action="append",
                        help="layout settings, once each, a later file overriding an earlier one; "
                             "flow/settings.tcl by default")
    parser.add_argument("--lef", action="append",
                        help="LEF file, once each; the technology, cell and SRAM LEF of the kit by default")
    parser.add_argument("--out", help="file for a copy of the report")
    parser.add_argument("--edit-list", action="append",
                        help="ECO edit list (eco_free and eco_connect lines), once each; the spares that it names "
                             "are used, all others free")
    parser.add_argument("--mutate", choices=MUTATIONS,
                        help="spoil the parsed layout in one place (a tie given a second tie's pins, a logic output "
                             "put on a net, or one cell taken from a cluster), or drop the edits that name the edit "
                             "list's first spare, or with no edit list wire a spare input onto a net of the design "
                             "(unlisted-use), to see the report fail")
    args = parser.parse_args()
    try:
        lines, status = report(args)
    except InputError as error:
        lines, status = [f"spare report: ERROR {error}"], 2
    except Exception:
        # A crash would otherwise exit 1 and read as a rule that fails.
        traceback.print_exc()
        lines, status = ["spare report: ERROR the report stopped on an internal error"], 2
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
