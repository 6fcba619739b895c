#!/usr/bin/env python3
"""Draws the global router's congestion report over the placed cells and macros."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
WIDTH = 1600
BIN = 14.4
# Overflow steps of the colour scale, in tracks over the adjusted capacity of a gcell
STEPS = [(1, "#ffe14d"), (3, "#ffa31a"), (6, "#f05a00"), (10, "#c00000"), (15, "#600000")]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"congestion_picture: {path} has no components")
    macros, cells = [], defaultdict(int)
    for item in re.finditer(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section[1]):
        x, y = int(item[2]) / units, int(item[3]) / units
        if item[1] == MACRO:
            macros.append((x, y))
        elif not item[1].startswith(("sg13g2_fill", "sg13g2_decap")):
            cells[(int(x // BIN), int(y // BIN))] += 1
    return die, macros, cells


def macro_size(path):
    size = re.search(rf"^MACRO {MACRO}\b.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S)
    if not size:
        sys.exit(f"congestion_picture: {path} has no size of {MACRO}")
    return float(size[1]), float(size[2])


def read_report(path):
    """Tracks over the adjusted capacity per gcell, horizontal and vertical added."""
    text = open(path).read()
    entries = re.findall(r"violation type: (Horizontal|Vertical) congestion\n.*?congestion:(\d+)\s+"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
    if text.count("violation type:") != len(entries):
        sys.exit(f"congestion_picture: {len(entries)} of {text.count('violation type:')} entries of {path} read")
    gcells = defaultdict(int)
    by_direction = defaultdict(int)
    for direction, overflow, *box in entries:
        gcells[tuple(float(v) for v in box)] += int(overflow)
        by_direction[direction] += int(overflow)
    return gcells, by_direction


def logged_total(path, label):
    match = re.search(rf"^global route {label}: (\d+) tracks over the adjusted capacity", open(path).read(), re.M)
    if not match:
        sys.exit(f"congestion_picture: {path} has no total for the route '{label}'")
    return int(match[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--macro-lef", required=True, help="LEF of the SRAM macro")
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--log", required=True, help="log of the global route stage")
    parser.add_argument("--label", default="final", help="route of that log: first, repaired or final")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros, cells = read_def(args.def_file)
    macro_w, macro_h = macro_size(args.macro_lef)
    total = logged_total(args.log, args.label)
    # The router writes no report when nothing is over, so only then may it be missing.
    if os.path.exists(args.report):
        gcells, by_direction = read_report(args.report)
    elif total == 0:
        gcells, by_direction = {}, {}
    else:
        sys.exit(f"congestion_picture: {total} tracks over in the log, but no report {args.report}")
    if sum(gcells.values()) != total:
        sys.exit(f"congestion_picture: the report holds {sum(gcells.values())} tracks over, the log {total}")

    scale = WIDTH / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    legend = 70

    def box(x0, y0, x1, y1):
        return (f"{(x0 - die[0]) * scale:.1f} {height - (y1 - die[1]) * scale:.1f} "
                f"{(x1 - die[0]) * scale:.1f} {height - (y0 - die[1]) * scale:.1f}")

    lines = [f"viewbox 0 0 {WIDTH} {height + legend}", "fill white rectangle 0 0 %d %d" % (WIDTH, height + legend)]

    # Placed cells, darker where more are packed
    densest = max(cells.values(), default=1)
    for (i, j), count in cells.items():
        shade = 235 - round(95 * count / densest)
        lines.append(f"fill rgb({shade},{shade},{shade + 10}) "
                     f"rectangle {box(i * BIN, j * BIN, (i + 1) * BIN, (j + 1) * BIN)}")

    # Macros
    for x, y in macros:
        lines.append(f"fill '#9fb7d9' stroke '#4a6a99' stroke-width 1 rectangle {box(x, y, x + macro_w, y + macro_h)}")
    lines.append("stroke none")

    # Gcells over the adjusted capacity
    for (x0, y0, x1, y1), overflow in gcells.items():
        colour = [c for step, c in STEPS if overflow >= step][-1]
        lines.append(f"fill '{colour}' rectangle {box(x0, y0, x1, y1)}")

    # Channel names between the macro row pairs, counted from the north
    if macros:
        bottoms = sorted({y for _, y in macros}, reverse=True)
        west = min(x for x, _ in macros)
        for k in range(4):
            y = (bottoms[2 * k] + bottoms[2 * k + 1] + macro_h) / 2
            lines.append(f"fill black font-family 'DejaVu Sans' font-size 13 "
                         f"text {(west - die[0]) * scale - 78:.0f} {height - (y - die[1]) * scale + 5:.0f} 'channel {k + 1}'")

    # Legend
    lines.append(f"fill black font-family 'DejaVu Sans' font-size 15 text 10 {height + 25} "
                 f"'Global route ({args.label}): {total} tracks over the adjusted capacity, "
                 f"{by_direction.get('Horizontal', 0)} horizontal and {by_direction.get('Vertical', 0)} vertical'")
    x = 10
    for index, (step, colour) in enumerate(STEPS):
        upper = STEPS[index + 1][0] - 1 if index + 1 < len(STEPS) else None
        text = f"{step}" if upper == step else f"{step}-{upper}" if upper else f"{step}+"
        lines.append(f"fill '{colour}' rectangle {x} {height + 40} {x + 22} {height + 58}")
        lines.append(f"fill black font-family 'DejaVu Sans' font-size 13 text {x + 28} {height + 54} '{text}'")
        x += 80
    lines.append(f"fill black font-family 'DejaVu Sans' font-size 13 text {x + 10} {height + 54} "
                 "'tracks over per gcell; grey: placed cells, blue: SRAM macros'")

    with tempfile.NamedTemporaryFile("w", suffix=".mvg", delete=False) as drawing:
        drawing.write("\n".join(lines) + "\n")
    try:
        subprocess.run(["convert", f"mvg:{drawing.name}", "-colors", "64", args.out], check=True)
    finally:
        os.unlink(drawing.name)
    print(f"congestion_picture: {len(gcells)} gcells over, {total} tracks, written to {args.out}")


if __name__ == "__main__":
    main()
