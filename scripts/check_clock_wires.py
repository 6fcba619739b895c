"""Checks that every clock net above the leaf level is routed at double width and spacing.

Run in OpenROAD's Python on the final DEF. The clock network is traced from the clock
ports through single-input cells and the clock pins of clock gates, and a net that drives
anything besides register or macro clock pins lies above the leaf level. Such a net must
carry a rule of twice each layer's width and spacing, and each of its wire segments is
measured for width and for the gap to other nets' wires and the grid, except where it
tapers within --taper-reach of its own pins. --mutate drops the rule of one net in a copy
of the DEF, which the check must then fail.
"""

import argparse
import os
import re
import sys
import tempfile
from collections import defaultdict
from fnmatch import fnmatchcase

import odb
from openroad import Design, Tech

BUCKET = 5000  # database units per side of the spatial buckets


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--gate", default="sg13g2_*lgcp_*", help="pattern of clock gate cells")
    parser.add_argument("--gate-clock-pin", default="CLK")
    parser.add_argument("--layers", default="Metal1,Metal2,Metal3,Metal4,Metal5", help="routing layers checked")
    parser.add_argument("--taper-reach", type=float, default=2.0, help="um from a pin where a taper is allowed")
    parser.add_argument("--mutate", action="store_true", help="drop the rule of one net first; the check must fail")
    parser.add_argument("--report", help="file for the list of failures")
    return parser.parse_args()


def drop_one_rule(def_file):
    """Copy of the DEF in which the longest-routed net with a non-default rule has lost it."""
    longest = None
    with open(def_file) as source:
        current = None
        for line in source:
            if line.lstrip().startswith("- ") and "+ NONDEFAULTRULE" in line:
                current = [line.split()[1], 0]
            elif current is not None:
                current[1] += 1
            if current is not None and line.rstrip().endswith(";"):
                if longest is None or current[1] > longest[1]:
                    longest = current
                current = None
    if longest is None:
        sys.exit("check_clock_wires: --mutate found no net with a non-default rule")
    handle, copy = tempfile.mkstemp(suffix=".def")
    with open(def_file) as source, os.fdopen(handle, "w") as target:
        for line in source:
            if line.lstrip().startswith(f"- {longest[0]} "):
                line = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", line)
            target.write(line)
    print(f"check_clock_wires: mutated copy drops the rule of {longest[0]}")
    return copy, longest[0]


def signal_pins(master, direction):
    return [mterm for mterm in master.getMTerms()
            if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == direction]


def passes_clock(iterm, gate, gate_clock_pin):
    """Whether the clock goes on through the cell of this input pin."""
    master = iterm.getInst().getMaster()
    if fnmatchcase(master.getName(), gate):
        return iterm.getMTerm().getName() == gate_clock_pin
    return len(signal_pins(master, "INPUT")) == 1 and len(signal_pins(master, "OUTPUT")) == 1


def nets_above_leaf(block, clocks, gate, gate_clock_pin):
    pending = []
    for name in clocks:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            sys.exit(f"check_clock_wires: clock port {name} has no net")
        pending.append(bterm.getNet())
    seen = set()
    above = []
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        passing = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or not passes_clock(iterm, gate, gate_clock_pin):
                continue
            passing = True
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())
        if passing:
            above.append(net)
    return above, len(seen)


def wire_segments(net):
    """(layer name, box) of every wire segment of a routed net, vias left out."""
    wire = net.getWire()
    if wire is None:
        return []
    segments = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if not box.isVia():
                segments.append((shape.layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return segments


def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return (dx * dx + dy * dy) ** 0.5


def buckets_of(box):
    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            yield bx, by


def main():
    args = parse_arguments()
    def_file, mutated = drop_one_rule(args.def_file) if args.mutate else (args.def_file, None)

    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_file)
    if args.mutate:
        os.remove(def_file)
    block = design.getBlock()
    db_tech = block.getTech()
    dbu = db_tech.getDbUnitsPerMicron()
    reach = args.taper_reach * dbu
    layers = {name: db_tech.findLayer(name) for name in args.layers.split(",")}
    if None in layers.values():
        sys.exit(f"check_clock_wires: unknown layer in {args.layers}")

    above, clock_nets = nets_above_leaf(block, args.clock, args.gate, args.gate_clock_pin)
    if not above:
        sys.exit("check_clock_wires: no clock net above the leaf level found")
    ruled = {net.getName() for net in above}

    # Every other shape on the checked layers, in buckets: wires of other nets and the grid.
    others = defaultdict(list)
    for net in block.getNets():
        if net.getName() in ruled:
            continue
        for layer, box in wire_segments(net):
            if layer in layers:
                for key in buckets_of(box):
                    others[layer, key].append((box, net.getName()))
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia() or sbox.getTechLayer() is None:
                    continue
                layer = sbox.getTechLayer().getName()
                if layer in layers:
                    box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                    for key in buckets_of(box):
                        others[layer, key].append((box, net.getName()))

    failures = []
    segment_count = 0
    taper_count = 0
    wire_length = 0
    narrow_length = 0
    for net in above:
        name = net.getName()
        rule = net.getNonDefaultRule()
        if rule is None:
            failures.append(f"{name}: no non-default rule")
        else:
            for layer_name, layer in layers.items():
                layer_rule = rule.getLayerRule(layer)
                if layer_rule is None:
                    failures.append(f"{name}: rule {rule.getName()} has no {layer_name} entry")
                elif layer_rule.getWidth() < 2 * layer.getWidth() or layer_rule.getSpacing() < 2 * layer.getSpacing():
                    failures.append(f"{name}: rule {rule.getName()} on {layer_name} is {layer_rule.getWidth() / dbu:.3f} um "
                                    f"wide and {layer_rule.getSpacing() / dbu:.3f} um apart")

        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        pins = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in pins]
        segments = wire_segments(net)
        if not segments:
            failures.append(f"{name}: not routed")
        for layer_name, box in segments:
            if layer_name not in layers:
                failures.append(f"{name}: wire on {layer_name}")
                continue
            segment_count += 1
            layer = layers[layer_name]
            wire_length += max(box[2] - box[0], box[3] - box[1])
            pin_distance = min((distance(box, pin) for pin in pins), default=float("inf"))
            near_pin = pin_distance <= reach
            width = min(box[2] - box[0], box[3] - box[1])
            if width < 2 * layer.getWidth():
                if near_pin:
                    taper_count += 1
                else:
                    length = max(box[2] - box[0], box[3] - box[1])
                    narrow_length += length
                    failures.append(f"{name}: {width / dbu:.3f} um wide for {length / dbu:.2f} um on {layer_name} at "
                                    f"({box[0] / dbu:.2f}, {box[1] / dbu:.2f}), {pin_distance / dbu:.2f} um from a pin")
                continue
            if near_pin:
                continue
            closest = None
            for key in buckets_of((box[0] - 2 * layer.getSpacing(), box[1] - 2 * layer.getSpacing(),
                                   box[2] + 2 * layer.getSpacing(), box[3] + 2 * layer.getSpacing())):
                for other, other_name in others.get((layer_name, key), ()):
                    gap = distance(box, other)
                    if closest is None or gap < closest[0]:
                        closest = (gap, other_name)
            if closest is not None and closest[0] < 2 * layer.getSpacing():
                failures.append(f"{name}: {closest[0] / dbu:.3f} um from {closest[1]} on {layer_name} at "
                                f"({box[0] / dbu:.2f}, {box[1] / dbu:.2f})")

    failing_nets = sorted({line.split(":")[0] for line in failures})
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(failures) + ("\n" if failures else ""))
    print(f"check_clock_wires: {clock_nets} clock nets, {len(above)} above the leaf level, "
          f"{segment_count} wire segments of {wire_length / dbu / 1000:.1f} mm, "
          f"{taper_count} tapered within {args.taper_reach} um of a pin, "
          f"{narrow_length / dbu:.1f} um narrow elsewhere")
    shown = [line for line in failures if mutated and line.startswith(f"{mutated}:")][:10] or failures[:20]
    for line in shown:
        print(f"  {line}")
    if failures:
        print(f"check_clock_wires: FAIL, {len(failing_nets)} nets with {len(failures)} faults")
        sys.exit(1)
    print("check_clock_wires: PASS")


if __name__ == "__main__":
    main()
