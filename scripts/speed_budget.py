#!/usr/bin/env python3
"""Budget report of the speed grade: the endpoints of one layout by path class, against
another timing of the same endpoints. That is either the same layout at an older period
or another layout of the same netlist at the same period (layout A against layout B).

Usage: speed_budget.py NEW.tsv OLD.tsv REPORT [--new-label TEXT] [--old-label TEXT]

Both files come from flow/speed_budget.tcl. Every endpoint below zero in the new file
is listed, and every endpoint of the reserved units and every clock-gate enable below
the reserve. An endpoint that the old file lacks (over 1.5 ns there) shows '-'. Exit 1
on an unreadable line or a file without endpoints."""
import argparse
import re
import sys

RESERVE = 0.5
RESERVED_UNITS = {
    "u_pairing.": "pairing",
    "u_counters.": "counters",
    "u_apb_regs.": "APB registers",
    "u_event_ctrl.": "event control",
    "u_mbist.": "BIST controller",
}
BANKED_CLASSES = [
    "event control to the banks",
    "BIST broadcast",
    "BIST fail gather",
    "scan heads",
]
BANKED_HEADINGS = ["event control", "BIST broadcast", "BIST fail gather", "scan heads"]
BANKS = 16
CLASSES = BANKED_CLASSES + [
    "shift",
    "merge into B_DIN",
    "launch into the macros",
    "macro read",
    "clock-gate enables",
    "reset recovery",
    "event control outputs",
    "counters",
    "BIST controller",
    "pairing",
    "APB registers",
    "event control",
    "input ports",
    "output ports",
    "register to register",
]


def read(path):
    rows = {}
    period = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("# period"):
                period = float(line.split()[2])
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"speed_budget: {path}:{number}: unreadable line")
            scene, endpoint, startpoint, slack, launch, data, clock = fields
            rows[(scene, endpoint)] = (startpoint, float(slack), float(launch), float(data), clock)
    if period is None or not rows:
        sys.exit(f"speed_budget: {path} has no period line or no endpoint")
    return period, rows


def unit_of(name):
    for prefix, unit in RESERVED_UNITS.items():
        if name.startswith(prefix):
            return unit
    return None


def bank_of(name):
    match = re.match(r"u_bank\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def classify(scene, endpoint, startpoint):
    if scene.startswith("shift"):
        return "scan heads" if startpoint.startswith("scan_in") else "shift"

    # Clock-gate enables and reset recovery keep their rows, which carry targets of their own
    if endpoint.endswith("/GATE") and ".u_cell/" in endpoint:
        return "clock-gate enables"
    if endpoint.endswith("/RESET_B"):
        return "reset recovery"

    # Classes of the south strip's reach
    into_bank = endpoint.startswith("u_bank[")
    macro_end = ".u_macro/" in endpoint
    if startpoint.startswith(("u_event_ctrl.", "u_counters.")) and into_bank:
        return "event control to the banks"
    if startpoint.startswith("u_mbist.") and (into_bank or macro_end):
        return "BIST broadcast"
    if endpoint.startswith("u_mbist.") and (startpoint.startswith("u_bank[") or ".u_macro/" in startpoint):
        return "BIST fail gather"

    if macro_end:
        return "merge into B_DIN" if "/B_DIN" in endpoint else "launch into the macros"
    if ".u_macro/" in startpoint:
        return "macro read"
    if "/" not in endpoint:
        return "output ports"
    if "/" not in startpoint:
        return "input ports"
    if startpoint.startswith("u_event_ctrl.") and not endpoint.startswith("u_event_ctrl."):
        return "event control outputs"
    unit = unit_of(endpoint)
    if unit is not None:
        return unit
    return "register to register"


# The reserve is a functional and BIST figure, as in flow/unit_reserve.tcl, so shift
# endpoints are not held to it.
def reserved(scene, endpoint):
    if scene.startswith("shift"):
        return False
    return (endpoint.endswith("/GATE") and ".u_cell/" in endpoint) or unit_of(endpoint) is not None


def worst_by_bank(rows):
    worst = {}
    for (scene, endpoint), (startpoint, slack, launch, data, clock) in rows.items():
        name = classify(scene, endpoint, startpoint)
        if name not in BANKED_CLASSES:
            continue
        bank = bank_of(startpoint if name == "BIST fail gather" else endpoint)
        if bank is None:
            continue
        key = (name, bank)
        if key not in worst or slack < worst[key]:
            worst[key] = slack
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("new")
    parser.add_argument("old")
    parser.add_argument("report")
    parser.add_argument("--new-label")
    parser.add_argument("--old-label")
    arguments = parser.parse_args()
    new_label = arguments.new_label or arguments.new
    old_label = arguments.old_label or arguments.old
    new_period, new = read(arguments.new)
    old_period, old = read(arguments.old)
    same_period = abs(new_period - old_period) < 1e-6

    listed = []
    for key, (startpoint, slack, launch, data, clock) in new.items():
        scene, endpoint = key
        if slack >= 0 and not (reserved(scene, endpoint) and slack < RESERVE):
            continue
        listed.append((classify(scene, endpoint, startpoint), slack, old[key][1] if key in old else None, scene,
                       endpoint, startpoint))

    # Worst by class over every endpoint under 1.5 ns, each counted once over the modes of its class
    worst = {}
    for key, (startpoint, slack, launch, data, clock) in new.items():
        scene, endpoint = key
        name = classify(scene, endpoint, startpoint)
        entry = worst.setdefault(name, {"endpoints": {}, "below": set(), "reserve": set()})
        previous = entry["endpoints"].get(endpoint)
        old_slack = old[key][1] if key in old else None
        if previous is None or slack < previous[0]:
            entry["endpoints"][endpoint] = (slack, old_slack, scene, startpoint)
        if slack < 0:
            entry["below"].add(endpoint)
        if reserved(scene, endpoint) and slack < RESERVE:
            entry["reserve"].add(endpoint)

    if same_period:
        sides = ("A", "B")
        old_heading = "layout B"
        old_words = "slack on layout B"
        lines = [f"Speed grade budget at {new_period:g} ns: {len(new)} endpoints under 1.5 ns on layout A "
                 f"({new_label}), against {len(old)} on layout B ({old_label})", ""]
    else:
        sides = ("new", "old")
        old_heading = "at old"
        old_words = "slack at the old period"
        lines = [f"Speed grade budget: {len(new)} endpoints under 1.5 ns at {new_period:g} ns ({new_label}), "
                 f"against {len(old)} at {old_period:g} ns ({old_label})", ""]

    lines.append(f"{'class':<26} {'below 0':>8} {'below reserve':>13} {'worst':>8} {old_heading:>8}  worst endpoint")
    for name in CLASSES:
        if name not in worst:
            lines.append(f"{name:<26} {0:>8} {0:>13} {'over 1.5':>8}")
            continue
        entry = worst[name]
        endpoint, (slack, old_slack, scene, startpoint) = min(entry["endpoints"].items(), key=lambda item: item[1][0])
        shown = "-" if old_slack is None else f"{old_slack:.3f}"
        lines.append(f"{name:<26} {len(entry['below']):>8} {len(entry['reserve']):>13} {slack:>8.3f} {shown:>8}  "
                     f"{endpoint} from {startpoint} ({scene})")

    # Worst by bank, each side classified on its own
    new_banks = worst_by_bank(new)
    old_banks = worst_by_bank(old)
    lines.append("")
    lines.append(f"Worst slack by bank, {sides[0]} against {sides[1]} (banks 0 and 1 are the north row, "
                 f"'-' is over 1.5 ns). The bank is the endpoint's, the startpoint's for the fail gather.")
    lines.append("      " + "".join(f"{heading:>16}    " for heading in BANKED_HEADINGS))
    lines.append(f"{'bank':<6}" + f"{sides[0]:>8}{sides[1]:>8}    " * len(BANKED_CLASSES))
    for bank in range(BANKS):
        cells = []
        for name in BANKED_CLASSES:
            for banks in (new_banks, old_banks):
                slack = banks.get((name, bank))
                cells.append(f"{'-' if slack is None else f'{slack:.3f}':>8}")
        lines.append(f"{bank:<6}" + "".join(cells[index] + cells[index + 1] + "    " for index in range(0, len(cells), 2)))
    summary = len(lines)

    lines.append("")
    lines.append(f"Every listed endpoint, worst first: class, mode, slack, {old_words}, endpoint, startpoint")
    for name, slack, old_slack, scene, endpoint, startpoint in sorted(listed, key=lambda row: row[1]):
        shown = "-" if old_slack is None else f"{old_slack:.3f}"
        lines.append(f"{name}\t{scene}\t{slack:.3f}\t{shown}\t{endpoint}\t{startpoint}")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(line.rstrip() for line in lines) + "\n")
    print("\n".join(line.rstrip() for line in lines[:summary]))


if __name__ == "__main__":
    main()
