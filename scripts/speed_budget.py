#!/usr/bin/env python3
"""Budget report of the speed grade: the endpoints of one layout timed at the new period,
by path class, against the same layout at its released period.

Usage: speed_budget.py NEW.tsv OLD.tsv REPORT

Both files come from flow/speed_budget.tcl. Every endpoint below zero at the new period
is listed, and every endpoint of the reserved units and every clock-gate enable below
the reserve. An endpoint that the old file lacks (over 1.5 ns there, or another layout)
shows '-'. Exit 1 on an unreadable line or a file without endpoints."""
import sys

RESERVE = 0.5
RESERVED_UNITS = {
    "u_pairing.": "pairing",
    "u_counters.": "counters",
    "u_apb_regs.": "APB registers",
    "u_event_ctrl.": "event control",
    "u_mbist.": "BIST controller",
}
CLASSES = [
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


def classify(endpoint, startpoint):
    if endpoint.endswith("/GATE") and ".u_cell/" in endpoint:
        return "clock-gate enables"
    if endpoint.endswith("/RESET_B"):
        return "reset recovery"
    if ".u_macro/" in endpoint:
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


def reserved(endpoint):
    return (endpoint.endswith("/GATE") and ".u_cell/" in endpoint) or unit_of(endpoint) is not None


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    new_period, new = read(sys.argv[1])
    old_period, old = read(sys.argv[2])
    listed = []
    for key, (startpoint, slack, launch, data, clock) in new.items():
        scene, endpoint = key
        if slack >= 0 and not (reserved(endpoint) and slack < RESERVE):
            continue
        listed.append((classify(endpoint, startpoint), slack, old[key][1] if key in old else None, scene, endpoint,
                       startpoint))

    # Worst by class over every endpoint under 1.5 ns, each counted once over both modes
    worst = {}
    for key, (startpoint, slack, launch, data, clock) in new.items():
        scene, endpoint = key
        name = classify(endpoint, startpoint)
        entry = worst.setdefault(name, {"endpoints": {}, "below": set(), "reserve": set()})
        previous = entry["endpoints"].get(endpoint)
        old_slack = old[key][1] if key in old else None
        if previous is None or slack < previous[0]:
            entry["endpoints"][endpoint] = (slack, old_slack, scene, startpoint)
        if slack < 0:
            entry["below"].add(endpoint)
        if reserved(endpoint) and slack < RESERVE:
            entry["reserve"].add(endpoint)

    lines = [f"Speed grade budget: {len(new)} endpoints under 1.5 ns at {new_period:g} ns, "
             f"against {len(old)} at {old_period:g} ns", ""]
    lines.append(f"{'class':<24} {'below 0':>8} {'below reserve':>13} {'worst':>8} {'at old':>8}  worst endpoint")
    for name in CLASSES:
        if name not in worst:
            lines.append(f"{name:<24} {0:>8} {0:>13} {'over 1.5':>8}")
            continue
        entry = worst[name]
        endpoint, (slack, old_slack, scene, startpoint) = min(entry["endpoints"].items(), key=lambda item: item[1][0])
        shown = "-" if old_slack is None else f"{old_slack:.3f}"
        lines.append(f"{name:<24} {len(entry['below']):>8} {len(entry['reserve']):>13} {slack:>8.3f} {shown:>8}  "
                     f"{endpoint} from {startpoint} ({scene})")
    lines.append("")
    lines.append("Every listed endpoint, worst first: class, mode, slack, slack at the old period, endpoint, startpoint")
    for name, slack, old_slack, scene, endpoint, startpoint in sorted(listed, key=lambda row: row[1]):
        shown = "-" if old_slack is None else f"{old_slack:.3f}"
        lines.append(f"{name}\t{scene}\t{slack:.3f}\t{shown}\t{endpoint}\t{startpoint}")
    with open(sys.argv[3], "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(CLASSES) + 4]))


if __name__ == "__main__":
    main()
