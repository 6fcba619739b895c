#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist through every chain."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAIN_CLOCKS = ["clk"] * 8 + ["pclk"]
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
THREADS = 4
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"


class CannotRun(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


def tokens_of(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind), match.start(), match.end()


class Instance:
    __slots__ = ("cell", "name", "pins", "spans")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    """A flat structural netlist: ports, aliases from assign statements and instances."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.module = None
        try:
            self._parse()
        except IndexError:
            raise CannotRun(f"the netlist {path} ends inside a statement") from None

    def _parse(self):
        tokens = list(tokens_of(self.text))
        position = 0
        modules = 0

        def expression(start):
            # tokens up to the closing parenthesis, as a net key or None
            depth = 0
            index = start
            while True:
                value = tokens[index][1]
                if value in "({":
                    depth += 1
                elif value in ")}":
                    if depth == 0:
                        break
                    depth -= 1
                index += 1
            return net_key(tokens[start:index]), index

        while position < len(tokens):
            kind, value, _, _ = tokens[position]
            if value == "module":
                modules += 1
                if modules > 1:
                    raise CannotRun("the netlist holds more than one module; a flat netlist is needed")
                self.module = tokens[position + 1][1]
                position = self._skip_to(tokens, position, ";")
            elif value in ("input", "output", "inout", "wire"):
                end = self._skip_to(tokens, position, ";")
                if value != "wire":
                    names = [token[1] for token in tokens[position + 1:end]
                             if token[0] in ("name", "escaped")]
                    high, low = self._range(tokens[position + 1:end])
                    for name in names:
                        if high is None:
                            self.ports[name] = value
                        else:
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{name}[{bit}]"] = value
                position = end
            elif value == "assign":
                equal = position + 1
                while tokens[equal][1] != "=":
                    equal += 1
                end = self._skip_to(tokens, position, ";")
                left = net_key(tokens[position + 1:equal])
                right = net_key(tokens[equal + 1:end])
                if left and right:
                    self._join(left, right)
                position = end
            elif value == "endmodule" or value == ";":
                position += 1
            elif kind in ("name", "escaped"):
                cell = value
                name = strip_escape(tokens[position + 1][1])
                if tokens[position + 2][1] != "(":
                    raise CannotRun(f"unexpected text after instance {name} of {cell}")
                instance = Instance(cell, name)
                index = position + 3
                while tokens[index][1] != ")":
                    if tokens[index][1] == ",":
                        index += 1
                        continue
                    if tokens[index][1] != ".":
                        raise CannotRun(f"instance {name}: only named connections are read")
                    pin = tokens[index + 1][1]
                    open_paren = tokens[index + 2]
                    key, close = expression(index + 3)
                    instance.pins[pin] = key
                    instance.spans[pin] = (open_paren[3], tokens[close][2])
                    index = close + 1
                self.instances[name] = instance
                position = self._skip_to(tokens, index, ";")
            else:
                raise CannotRun(f"cannot read the netlist near '{value}' at offset {tokens[position][2]}")

    @staticmethod
    def _skip_to(tokens, position, symbol):
        while tokens[position][1] != symbol:
            position += 1
        return position

    @staticmethod
    def _range(tokens):
        values = [token[1] for token in tokens]
        if "[" in values:
            start = values.index("[")
            return int(values[start + 1]), int(values[start + 3])
        return None, None

    def _find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def _join(self, first, second):
        first = self._find(first)
        second = self._find(second)
        if first != second:
            self.alias[first] = second

    def net(self, key):
        return self._find(key) if key else None


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def net_key(tokens):
    values = [token[1] for token in tokens]
    if len(tokens) == 1 and tokens[0][0] in ("name", "escaped"):
        return strip_escape(values[0])
    if (len(tokens) == 4 and tokens[0][0] in ("name", "escaped") and values[1] == "["
            and values[3] == "]" and values[2].isdigit()):
        return f"{strip_escape(values[0])}[{values[2]}]"
    return None


# Chain tracing

def output_pins(liberty):
    """Output pin names of every cell in a Liberty file."""
    outputs = {}
    cell = None
    pin = None
    for line in Path(liberty).read_text().splitlines():
        stripped = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
        if match:
            cell = match.group(1)
            outputs[cell] = set()
            continue
        match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
        if match and cell and pin and match.group(1) == "output":
            outputs[cell].add(pin)
    return outputs


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)\w*", cell) is not None


def is_inverter(cell):
    return cell.startswith("sg13g2_inv_")


def is_clock_gate(cell):
    return re.match(r"sg13g2_\w*lgcp_\d+$", cell) is not None


def is_plain_flop(cell):
    return re.match(r"sg13g2_df\w+", cell) is not None


class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        for instance in netlist.instances.values():
            for pin in outputs.get(instance.cell, ()):
                net = netlist.net(instance.pins.get(pin))
                if net:
                    self.driver[net] = (instance, pin)
        self.port_of = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.port_of[netlist.net(port)] = port
        self.clock_cache = {}

    def clock_of(self, net):
        """Clock port and inversion behind a clock pin, through buffers, inverters and gates."""
        seen = []
        inverted = False
        while True:
            if net in self.clock_cache:
                port, more = self.clock_cache[net]
                result = (port, inverted != more)
                break
            seen.append((net, inverted))
            if net in self.port_of:
                result = (self.port_of[net], inverted)
                break
            if net not in self.driver:
                result = ("none", inverted)
                break
            instance, _ = self.driver[net]
            if is_buffer(instance.cell):
                net = self.netlist.net(instance.pins.get("A"))
            elif is_inverter(instance.cell):
                inverted = not inverted
                net = self.netlist.net(instance.pins.get("A"))
            elif is_clock_gate(instance.cell):
                net = self.netlist.net(instance.pins.get("CLK"))
            else:
                result = (instance.cell, inverted)
                break
        port, total = result
        for net_seen, inverted_there in seen:
            self.clock_cache[net_seen] = (port, total != inverted_there)
        return result

    def chain(self, index):
        """Flops from scan_in[index] to scan_out[index], the port reached, and any problem."""
        net = self.netlist.net(f"scan_out[{index}]")
        flops = []
        visited = set()
        inversions = 0
        while True:
            if net is None:
                return flops[::-1], None, inversions, "reaches an unconnected pin"
            if net in self.port_of:
                port = self.port_of[net]
                problem = None if port == f"scan_in[{index}]" else f"starts at {port}"
                return flops[::-1], port, inversions, problem
            if net not in self.driver:
                return flops[::-1], None, inversions, f"net {net} has no driver"
            instance, pin = self.driver[net]
            if "SCD" in instance.pins and pin == "Q":
                if instance.name in visited:
                    return flops[::-1], None, inversions, f"loops at {instance.name}"
                visited.add(instance.name)
                flops.append(instance)
                net = self.netlist.net(instance.pins.get("SCD"))
            elif is_buffer(instance.cell):
                net = self.netlist.net(instance.pins.get("A"))
            elif is_inverter(instance.cell):
                inversions += 1
                net = self.netlist.net(instance.pins.get("A"))
            else:
                return flops[::-1], None, inversions, f"reaches {instance.cell} {instance.name}.{pin}"


def read_report(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = {"clock": fields[2], "length": int(fields[3]), "flops": []}
        elif current is not None:
            chains[current]["flops"].append(strip_escape(fields[0]).replace("\\", ""))
    return chains


# The bad input: two chains swap their tails at their middle flop.

def break_links(netlist, traced, path):
    lengths = {}
    for index, result in traced.items():
        if result["problem"] is None:
            lengths.setdefault(len(result["flops"]), []).append(index)
    pairs = [indexes for indexes in lengths.values() if len(indexes) >= 2]
    if not pairs:
        raise CannotRun("no two intact chains of equal length to swap")
    first, second = pairs[0][0], pairs[0][-1]
    middle = len(traced[first]["flops"]) // 2
    one = traced[first]["flops"][middle]
    other = traced[second]["flops"][middle]
    text = netlist.text
    (one_start, one_end), (other_start, other_end) = one.spans["SCD"], other.spans["SCD"]
    one_text, other_text = text[one_start:one_end], text[other_start:other_end]
    if one_start < other_start:
        text = text[:one_start] + other_text + text[one_end:other_start] + one_text + text[other_end:]
    else:
        text = text[:other_start] + one_text + text[other_end:one_start] + other_text + text[one_end:]
    Path(path).write_text(text)
    return (f"the scan inputs of {one.name} (chain {first}) and {other.name} (chain {second}), "
            f"flop {middle} of each, are swapped")


# Simulation

def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def build_and_shift(netlist_path, lengths, out, seed):
    srams = KIT / "sg13g2_sram" / "verilog"
    sram_models = [srams / f"{SRAM}.v", srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for path in sram_models:
        if not path.is_file():
            raise CannotRun(f"missing {path}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on the PATH")

    # Cells from the Liberty. The clock gate has no function there and gets its own model.
    cells = out / "cells.v"
    if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"],
           out / "cells.log") != 0:
        raise CannotRun(f"cell models were not built, see {out / 'cells.log'}")

    started = time.time()
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", "1ns/1ps", "-j", str(THREADS), "--x-initial", "unique", "--x-assign", "unique",
        "+define+FUNCTIONAL", "--top-module", "olenek_rf_scan_tb", "-Mdir", str(out / "obj"), "-o", "scan_tb",
        str(ROOT / "tests/scan/olenek_rf_scan_tb.sv"), str(netlist_path), str(cells),
        str(ROOT / "tests/scan/sg13g2_slgcp_1.sv"), *map(str, sram_models),
    ]
    if run(command, out / "build.log") != 0:
        errors = [line for line in (out / "build.log").read_text().splitlines() if "%Error" in line]
        raise CannotRun("the simulation did not build: " + "; ".join(errors[:5]))
    build_seconds = time.time() - started

    started = time.time()
    plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)]
    command = [str(out / "obj" / "scan_tb"), f"+seed={seed}", "+verilator+rand+reset+2",
               f"+verilator+seed+{seed}", *plusargs]
    run(command, out / "shift.log")
    shift_seconds = time.time() - started
    return (out / "shift.log").read_text(), build_seconds, shift_seconds


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status 0: every chain shifts, 1: a chain fails, 2: the check could not run.")
    parser.add_argument("netlist", help="stitched or routed netlist of the top")
    parser.add_argument("--chains", help="the flow's chain report, held against the traced chains")
    parser.add_argument("--break", dest="break_links", action="store_true",
                        help="swap one link between two chains in a copy of the netlist first")
    parser.add_argument("--out", default=str(ROOT / "build/checks/scan"), help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        return check(arguments, out)
    except (CannotRun, OSError, IndexError, ValueError, KeyError) as problem:
        print(f"scan: cannot run: {problem}")
        print("SCAN FAIL")
        return 2


def check(arguments, out):
    started = time.time()
    for path in [Path(arguments.netlist), LIBERTY] + ([Path(arguments.chains)] if arguments.chains else []):
        if not path.is_file():
            raise CannotRun(f"missing {path}")
    netlist_path = Path(arguments.netlist)
    netlist = Netlist(netlist_path)
    outputs = output_pins(LIBERTY)
    tracer = Tracer(netlist, outputs)
    report = read_report(arguments.chains) if arguments.chains else None

    # Trace on the netlist as given, and on the broken copy for --break.
    traced = {}
    for index in range(len(CHAIN_CLOCKS)):
        flops, port, inversions, problem = tracer.chain(index)
        traced[index] = {"flops": flops, "problem": problem}
    if arguments.break_links:
        broken = out / f"broken_{netlist_path.name}"
        print(f"scan: break: {break_links(netlist, traced, broken)}, in {broken}")
        netlist_path = broken
        netlist = Netlist(netlist_path)
        tracer = Tracer(netlist, outputs)

    failed = set()
    lengths = []
    scan_flops = {name for name, instance in netlist.instances.items() if "SCD" in instance.pins}
    on_chains = set()
    rows = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        flops, port, inversions, problem = tracer.chain(index)
        problems = [f"trace {problem}"] if problem else []
        on_chains.update(flop.name for flop in flops)

        edges = [tracer.clock_of(netlist.net(flop.pins.get("CLK"))) for flop in flops]
        others = sorted({source for source, _ in edges if source != clock})
        if others:
            problems.append(f"flops clocked from {', '.join(others)}")
        falling = [inverted for _, inverted in edges]
        head = 0
        while head < len(falling) and falling[head]:
            head += 1
        if any(falling[head:]):
            problems.append(f"{sum(falling[head:])} falling-edge flops behind a rising-edge one")
        if inversions % 2:
            problems.append("the chain inverts")

        expected = len(flops)
        if report is not None:
            entry = report.get(index)
            if entry is None:
                problems.append("not in the chain report")
            else:
                expected = entry["length"]
                names = [flop.name for flop in flops]
                if entry["length"] != len(flops) or entry["flops"] != names:
                    problems.append(f"differs from the chain report ({entry['length']} flops there)")
        # A chain that does not reach a scan input has no length to shift.
        lengths.append(expected if port is not None or report is not None else 0)
        if problems:
            failed.add(index)
        rows.append([index, clock, len(flops), head, "; ".join(problems) or "ok"])

    if scan_flops - on_chains:
        print(f"scan: {len(scan_flops - on_chains)} scan flops are on no chain, "
              f"for example {sorted(scan_flops - on_chains)[0]}")
        failed.add("unchained")
    plain = sorted(name for name, instance in netlist.instances.items() if is_plain_flop(instance.cell))
    if plain:
        print(f"scan: {len(plain)} flops have no scan input, for example {plain[0]}")
        failed.add("plain")

    log, build_seconds, shift_seconds = build_and_shift(netlist_path, lengths, out, arguments.seed)
    results = {}
    for line in log.splitlines():
        match = re.match(r"chain (\d+): (PASS|FAIL)(.*)", line)
        if match:
            results[int(match.group(1))] = (match.group(2), match.group(3).lstrip(", "))
    verdict = re.findall(r"^SCAN (PASS|FAIL)$", log, re.MULTILINE)
    if not verdict or len(results) != len(CHAIN_CLOCKS):
        tail = "\n".join(log.splitlines()[-10:])
        raise CannotRun(f"the shift run gave no verdict:\n{tail}")

    print(f"{'chain':>5}  {'clock':5}  {'flops':>5}  {'falling':>7}  {'trace':30}  shift")
    for index, clock, count, head, trace in rows:
        status, detail = results[index]
        if status != "PASS":
            failed.add(index)
        print(f"{index:>5}  {clock:5}  {count:>5}  {head:>7}  {trace:30}  {status}: {detail}")
    print(f"scan: {len(scan_flops)} scan flops, netlist {netlist_path}, build {build_seconds:.0f} s, "
          f"shift {shift_seconds:.1f} s, total {time.time() - started:.0f} s")
    if failed:
        print("SCAN FAIL")
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
