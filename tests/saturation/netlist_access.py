#!/usr/bin/env python3
"""Names of a netlist's counter, snapshot, source and handshake registers, as an include of the saturation bench."""

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")

# A preload forces wires inside the kit's cell models: the flop's data where it enters the
# storage element, and the clock gate's enable ahead of its latch. Forcing a pin would
# force its whole net, which is a scan enable shared with other flops or another flop's Q.
# In a scan flop of the layout the data comes from the scan mux. A plain flop of the
# synthesized netlist takes the delayed copy of D that its timing checks would drive,
# which follows D while the simulator runs without specify blocks.
FLOP_DATA = ("int_fwire_d", "delayed_D")
GATE_ENABLE = "int_fwire_test"


class CannotRun(Exception):
    pass


def wanted():
    # instance names without the register kind that synthesis appends ($_DFF_PP0_ and the like)
    names = {}
    for index in range(8):
        for bit in range(16):
            names["u_counters.g_counter[%d].value[%d]" % (index, bit)] = ("value", index, bit)
        names["u_counters.g_counter[%d].u_count_gate.u_cell" % index] = ("gate", index)
    for bit in range(128):
        names["u_counters.snapshot[%d]" % bit] = ("snapshot", bit)
    for bit in range(2):
        names["u_event_ctrl.line_kind[62][%d]" % bit] = ("kind", bit)
    # record_cycle is [1:0][5:0], so bits 0 to 5 are those of frame id 0
    for bit in range(6):
        names["u_event_ctrl.record_cycle[%d]" % bit] = ("record_cycle", bit)
    for key, base in (("record_valid", "u_event_ctrl.record_valid[0]"), ("record_trunc", "u_event_ctrl.record_trunc[0]"),
                      ("record_drop", "u_event_ctrl.record_drop[0]"), ("result_overflow", "u_event_ctrl.result_overflow"),
                      ("in_valid", "u_event_ctrl.in_valid[0]"), ("config_arrived", "u_cdc.config_arrived"),
                      ("snap_take", "u_cdc.snap_take"), ("snap_valid", "u_apb_regs.snap_valid"),
                      ("core_live", "u_cdc.u_core_live_sync.q")):
        names[base] = (key,)
    for bank in range(16):
        names["u_bank[%d].parity_err" % bank] = ("parity", bank)
    for plane in range(10):
        names["u_projection[%d].range_drop" % plane] = ("range", plane)
    return names


def read_instances(path, names):
    found = {}
    lines = iter(Path(path).read_text().splitlines())
    for line in lines:
        match = HEADER.match(line)
        if not match or not match.group(2).startswith("\\"):
            continue
        cell, name = match.group(1), match.group(2)
        key = names.get(name[1:].split("$")[0])
        if key is None:
            continue
        if key in found:
            raise CannotRun("two instances for %s: %s and %s" % (name[1:].split("$")[0], found[key][1], name))
        # pins up to the closing ");"
        text = line
        while not text.rstrip().endswith(");"):
            text += " " + next(lines)
        pins = {pin: net.strip() for pin, net in PIN.findall(text + " ")}
        found[key] = (cell, name, pins)
    missing = [base for base, key in names.items() if key not in found]
    if missing:
        raise CannotRun("%d registers not found in %s, among them %s" % (len(missing), path, ", ".join(missing[:4])))

    # A register whose Q net has another name may hold its complement (a set register
    # built on a reset flop), and forcing its Q would then mean the opposite.
    for base, key in names.items():
        cell, name, pins = found[key]
        if key[0] != "gate" and pins.get("Q") != "\\" + base:
            raise CannotRun("the Q net of %s is %s, not %s; it may hold its complement"
                            % (name, pins.get("Q"), base))
    return found


def cell_wires(library):
    # wires declared in each cell model of the kit
    wires = {}
    module = None
    for line in Path(library).read_text().splitlines():
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
            wires[module] = set()
        elif module and re.match(r"\s*wire\b", line):
            wires[module].update(re.findall(r"\b(\w+)\b", line.split("wire", 1)[1]))
    return wires


def ref(name):
    # an escaped identifier ends at white space
    return "dut." + name + " " if name.startswith("\\") else "dut." + name


def q_net(found, key):
    cell, name, pins = found[key]
    if "Q" not in pins:
        raise CannotRun("%s (%s) has no Q net" % (name, cell))
    return ref(pins["Q"])


def flop_data(cell, wires):
    return next((wire for wire in FLOP_DATA if wire in wires.get(cell, ())), None)


def write_access(found, wires, netlist, out):
    for key, (cell, name, pins) in found.items():
        if key[0] == "gate" and GATE_ENABLE not in wires.get(cell, ()):
            raise CannotRun("the kit's model of %s (%s) has no wire %s" % (cell, name, GATE_ENABLE))
        if key[0] in ("value", "snap_valid") and flop_data(cell, wires) is None:
            raise CannotRun("the kit's model of %s (%s) has none of the wires %s" % (cell, name, ", ".join(FLOP_DATA)))

    lines = ["// Netlist access of the saturation bench, from %s" % netlist, ""]

    # sources
    sources = [
        (("kind", 0), "drive_kind[0]"),
        (("kind", 1), "drive_kind[1]"),
        (("record_valid",), "drive_truncated || drive_dropped"),
        (("record_trunc",), "drive_truncated"),
        (("record_drop",), "drive_dropped"),
        (("result_overflow",), "drive_overflow"),
        (("in_valid",), "drive_ignored"),
    ]
    sources += [(("record_cycle", bit), "1'b1") for bit in range(6)]
    sources += [(("parity", bank), "drive_parity[%d]" % bank) for bank in range(16)]
    sources += [(("range", plane), "drive_range[%d]" % plane) for plane in range(10)]
    sources.append((("snap_take",), "drive_snap"))

    lines.append("task automatic force_sources();")
    for key, expression in sources:
        lines.append("  force %s = %s;" % (q_net(found, key), expression))
    lines += ["endtask", "", "task automatic release_sources();"]
    for key, expression in sources:
        lines.append("  release %s;" % q_net(found, key))
    lines += ["endtask", ""]

    # Ignored hits need a core that is not ready. Clearing config_arrived for the one
    # cycle does that without restarting the bank initialization.
    lines += ["task automatic drive_start();", "  if (drive_ignored) begin",
              "    force %s = 1'b0;" % q_net(found, ("config_arrived",)), "  end", "endtask", "",
              "task automatic drive_end();", "  release %s;" % q_net(found, ("config_arrived",)), "endtask", ""]

    # A SNAP write lets the handshake's own snap_take through.
    lines += ["task automatic release_snap_take();", "  release %s;" % q_net(found, ("snap_take",)), "endtask", "",
              "task automatic force_snap_take();", "  force %s = drive_snap;" % q_net(found, ("snap_take",)),
              "endtask", ""]

    # snap_valid is set through its data for one pclk edge and then holds itself.
    cell, name, _ = found[("snap_valid",)]
    valid_data = "%s.%s" % (ref(name), flop_data(cell, wires))
    lines += ["task automatic deposit_snap_valid();", "  @(negedge pclk);", "  force %s = 1'b1;" % valid_data,
              "  @(negedge pclk);", "  release %s;" % valid_data, "endtask", "",
              "function automatic logic core_live();", "  return %s;" % q_net(found, ("core_live",)), "endfunction", ""]

    # readings
    lines += ["function automatic logic [15:0] counter_value(int index);", "  case (index)"]
    for index in range(8):
        bits = ", ".join(q_net(found, ("value", index, bit)) for bit in reversed(range(16)))
        lines.append("    %d: return {%s};" % (index, bits))
    lines += ["    default: return 'x;", "  endcase", "endfunction", ""]
    bits = ",\n          ".join(q_net(found, ("snapshot", bit)) for bit in reversed(range(128)))
    lines += ["function automatic logic [127:0] snapshot_value();", "  return {%s};" % bits, "endfunction", ""]

    # preload
    def data_wire(index, bit):
        cell, name, _ = found[("value", index, bit)]
        return "%s.%s" % (ref(name), flop_data(cell, wires))

    lines.append("task automatic preload_start();")
    for index in range(8):
        lines.append("  if (preload_mask[%d]) begin" % index)
        for bit in range(16):
            lines.append("    force %s = preload_word[%d];" % (data_wire(index, bit), bit))
        lines.append("    force %s.%s = 1'b1;" % (ref(found[("gate", index)][1]), GATE_ENABLE))
        lines.append("  end")
    lines += ["endtask", "", "task automatic preload_end();"]
    for index in range(8):
        for bit in range(16):
            lines.append("  release %s;" % data_wire(index, bit))
        lines.append("  release %s.%s;" % (ref(found[("gate", index)][1]), GATE_ENABLE))
    lines += ["endtask", ""]

    Path(out).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True, help="the kit's cell models (sg13g2_stdcell.v)")
    parser.add_argument("--out", required=True, help="include file to write")
    args = parser.parse_args()
    try:
        found = read_instances(args.netlist, wanted())
        write_access(found, cell_wires(args.cells), args.netlist, args.out)
    except (CannotRun, OSError, StopIteration) as error:
        print("netlist-access: %s" % (error or "the netlist ends inside an instance"), file=sys.stderr)
        sys.exit(2)
    print("netlist-access: %d registers and clock gates found in %s" % (len(found), args.netlist))


if __name__ == "__main__":
    main()
