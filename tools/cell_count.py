#!/usr/bin/env python3
"""Cell counts by unit from the per-module synthesis reports, as reStructuredText tables."""

import re
import sys
from collections import defaultdict
from pathlib import Path

MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
NOT_LOGIC = re.compile(r"sg13g2_(buf|tie)")


def read_report(path):
    """{module: (own cells, own flops, own logic cells, own area, [(count, submodule)])}"""
    modules = {}
    for block in re.split(r"^=== ", Path(path).read_text(), flags=re.M)[1:]:
        name = block.split(" ===", 1)[0].strip()
        if name == "design hierarchy":
            continue
        cells = flops = logic = 0
        area = 0.0
        subs = []
        for count, value, kind in re.findall(r"^\s+(\d+)\s+(\S+)\s+(\S+)$", block, re.M):
            if kind.startswith("sg13g2_"):
                cells += int(count)
                area += float(value)
                flops += int(count) if re.match(r"sg13g2_s?df", kind) else 0
                logic += 0 if NOT_LOGIC.match(kind) else int(count)
        for count, sub in re.findall(r"^\s+(\d+)\s+-\s+(\S+)$", block, re.M):
            if sub not in ("ports", "port", "submodules") and not sub.startswith("bits"):
                subs.append((int(count), sub))
        modules[name] = (cells, flops, logic, area, subs)
    return modules


def totals(modules, name, memo={}):
    if name not in memo:
        cells, flops, logic, area, subs = modules[name]
        for count, sub in subs:
            if sub in modules:
                sub_cells, sub_flops, sub_logic, sub_area = totals(modules, sub)
                cells += count * sub_cells
                flops += count * sub_flops
                logic += count * sub_logic
                area += count * sub_area
        memo[name] = (cells, flops, logic, area)
    return memo[name]


def by_unit(path, top="olenek_rf"):
    modules = read_report(path)
    units = defaultdict(lambda: [0, 0, 0, 0, 0.0])
    for count, sub in modules[top][4]:
        if sub not in modules:
            continue
        unit = sub.split("$")[0]
        cells, flops, logic, area = totals(modules, sub, {})
        row = units[unit]
        row[0] += count
        row[1] += count * cells
        row[2] += count * flops
        row[3] += count * logic
        row[4] += count * area
    cells, flops, logic, area, _ = modules[top]
    units["olenek_rf (top glue)"] = [1, cells, flops, logic, area]
    return units


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def main():
    synth_dir = Path(sys.argv[1])
    depths = sys.argv[2:]
    units = by_unit(synth_dir / "by_module" / "cells_by_module.rpt")
    rows = [[unit, n, cells, flops, logic, f"{area:,.0f}"]
            for unit, (n, cells, flops, logic, area) in sorted(units.items(), key=lambda item: -item[1][1])]
    total = [sum(r[i] for r in units.values()) for i in range(1, 5)]
    rows.append(["total", "", total[0], total[1], total[2], f"{sum(r[4] for r in units.values()):,.0f}"])
    print(table(rows, ["Unit", "Copies", "Cells", "Flops", "Logic cells", "Area (um2)"]))
    print()
    rows = []
    for depth in depths:
        pairing = by_unit(synth_dir / f"depth_{depth}" / "cells_by_module.rpt")
        everything = [sum(r[i] for r in pairing.values()) for i in (1, 3)]
        _, cells, flops, logic, area = pairing["olenek_pairing"]
        roads = sum(pairing[u][1] for u in pairing if u.startswith("olenek_road_finder"))
        rows.append([depth, cells, logic, roads, everything[0], everything[1]])
    print(table(rows, ["ROAD_DEPTH", "Pairing cells", "Pairing logic cells", "Road finder cells", "Design cells", "Design logic cells"]))


if __name__ == "__main__":
    main()
