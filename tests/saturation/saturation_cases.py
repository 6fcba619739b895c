#!/usr/bin/env python3
"""Stimulus and expected counter values of the saturation bench, from the model."""

import argparse
import importlib
import sys
from pathlib import Path

# Step codes of the bench
CYCLE = 0
PRELOAD = 1
CORE_RESET = 2
APB_READ = 3
APB_SNAP = 4
END = 15

# Trigger kinds at the end of the event line
KIND_NONE = 0
KIND_EMPTY = 1
KIND_ERROR = 2
KIND_ACCEPTED = 3

PLANES = 10
BANKS = 16

# Flags above the counters and the snapshot in a row of expected.hex
SNAPSHOT_KNOWN = 1
SNAP_VALID = 2
SNAP_WRITTEN = 4


class Step:
    def __init__(self, op, check, mask=0, value=0, kind=KIND_NONE, truncated=False, dropped=False,
                 overflow=False, ignored=False, parity=0, range_bits=0, snap=False):
        if kind != KIND_ACCEPTED and (truncated or dropped or overflow):
            raise ValueError("truncated, dropped and overflow come with an accepted event only")
        self.op = op
        self.check = check
        self.mask = mask
        self.value = value
        self.kind = kind
        self.truncated = truncated
        self.dropped = dropped
        self.overflow = overflow
        self.ignored = ignored
        self.parity = parity
        self.range_bits = range_bits
        self.snap = snap

    def word(self):
        fields = (
            (self.op, 4), (self.check, 8), (self.mask, 8), (self.value, 16), (self.kind, 2),
            (int(self.truncated), 1), (int(self.dropped), 1), (int(self.overflow), 1),
            (int(self.ignored), 1), (self.parity, BANKS), (self.range_bits, PLANES),
            (int(self.snap), 1), (0, 3),
        )
        word = 0
        for field, width in fields:
            assert 0 <= field < 1 << width
            word = (word << width) | field
        return word

    def increments(self, model):
        # The counters' inputs as the event control drives them
        increment = [0] * 8
        increment[model.TRIGGERS] = int(self.kind != KIND_NONE)
        increment[model.FRAME_ERRORS] = int(self.kind == KIND_ERROR)
        accepted = self.kind == KIND_ACCEPTED
        increment[model.TRUNCATED] = int(accepted and self.truncated)
        increment[model.DROPPED] = int(accepted and self.dropped)
        increment[model.OVERFLOW] = int(accepted and self.overflow)
        increment[model.PARITY] = int(self.parity != 0)
        increment[model.RANGE] = model.popcount(self.range_bits)
        increment[model.IGNORED] = int(self.ignored)
        return increment


def range_pattern(size, turn):
    # consecutive planes from a start that moves on, so every plane is used
    start = (3 * turn + size) % PLANES
    bits = 0
    for plane in range(start, start + size):
        bits |= 1 << (plane % PLANES)
    return bits


class Plan:
    def __init__(self, model):
        self.model = model
        self.steps = []
        self.checks = []

    def check(self, name, fresh=True):
        # A check starts from a core reset, so that a fault seen in one check
        # does not carry into the next.
        self.checks.append(name)
        check = len(self.checks) - 1
        if fresh:
            self.add(CORE_RESET, check)
        return check

    def add(self, op, check, **fields):
        self.steps.append(Step(op, check, **fields))

    def cycle(self, check, **fields):
        self.add(CYCLE, check, **fields)

    def preload(self, check, counters, value):
        mask = 0
        for index in counters:
            mask |= 1 << index
        self.add(PRELOAD, check, mask=mask, value=value)

    def build(self):
        model = self.model
        names = model.COUNTER_NAMES
        top = model.COUNTER_MAX
        error_counters = range(1, 8)

        # First reset
        check = self.check("counters clear after the first reset, COUNT reads 0 before the first snapshot",
                           fresh=False)
        self.cycle(check)
        self.add(APB_READ, check)
        self.cycle(check, snap=True)

        # TRIGGERS wraps
        check = self.check("TRIGGERS from 65,533 wraps through 0")
        self.preload(check, [model.TRIGGERS], top - 2)
        for kind in (KIND_EMPTY, KIND_EMPTY, KIND_NONE, KIND_EMPTY, KIND_EMPTY, KIND_EMPTY, KIND_NONE, KIND_EMPTY):
            self.cycle(check, kind=kind)

        # Unit counters past 65,535, with an idle cycle among the increments
        parity_patterns = [0x0001, 0x8000, 0x0100, 0xFFFF, 0x0020, 0x0400, 0x0003]
        for index in (model.FRAME_ERRORS, model.TRUNCATED, model.DROPPED, model.OVERFLOW,
                      model.PARITY, model.IGNORED):
            check = self.check("%s from 65,532 stops at 65,535" % names[index])
            self.preload(check, [index], top - 3)
            turn = 0
            for active in (True, False, True, True, True, False, True, True):
                fields = {}
                if active:
                    if index == model.FRAME_ERRORS:
                        fields["kind"] = KIND_ERROR
                    elif index == model.TRUNCATED:
                        fields.update(kind=KIND_ACCEPTED, truncated=True)
                    elif index == model.DROPPED:
                        fields.update(kind=KIND_ACCEPTED, dropped=True)
                    elif index == model.OVERFLOW:
                        fields.update(kind=KIND_ACCEPTED, overflow=True)
                    elif index == model.PARITY:
                        fields["parity"] = parity_patterns[turn]
                    else:
                        fields["ignored"] = True
                    turn += 1
                self.cycle(check, **fields)

        # RANGE from 65,520, one increment size at a time. Each size is repeated until
        # it is refused twice, then the remainder to 65,535 fits and is added, and the
        # size is refused once more.
        for size in range(1, model.RANGE_MAX_INCREMENT + 1):
            check = self.check("RANGE from 65,520 in increments of %d" % size)
            self.preload(check, [model.RANGE], top - 15)
            value = top - 15
            refused = 0
            turn = 0
            while refused < 2:
                self.cycle(check, range_bits=range_pattern(size, turn))
                turn += 1
                if value + size > top:
                    refused += 1
                else:
                    value += size
            remainder = top - value
            if remainder:
                self.cycle(check, range_bits=range_pattern(remainder, turn))
                self.cycle(check, range_bits=range_pattern(size, turn + 1))

        # Snapshots around a refused RANGE increment
        check = self.check("RANGE snapshot in a refused cycle shows the value before")
        self.preload(check, [model.RANGE], top - 15)
        self.cycle(check, range_bits=range_pattern(6, 0), snap=True)
        self.cycle(check, range_bits=range_pattern(6, 1))
        self.cycle(check)
        self.cycle(check, range_bits=range_pattern(6, 2), snap=True)
        self.cycle(check, range_bits=range_pattern(3, 3), snap=True)
        self.cycle(check, snap=True)

        # Every counter at its limit at once
        check = self.check("all error counters at the limit at once")
        self.preload(check, [index for index in error_counters if index != model.RANGE], top - 1)
        self.preload(check, [model.RANGE], top - 5)
        flags = dict(truncated=True, dropped=True, overflow=True)
        self.cycle(check, kind=KIND_ERROR, ignored=True, parity=0x0F0F, range_bits=range_pattern(5, 0))
        self.cycle(check, kind=KIND_ACCEPTED, ignored=True, parity=0x0001, range_bits=range_pattern(1, 1), **flags)
        self.cycle(check, kind=KIND_ERROR, ignored=True, parity=0x8000, range_bits=range_pattern(10, 2))
        self.cycle(check, kind=KIND_ACCEPTED, ignored=True, parity=0xFFFF, range_bits=range_pattern(1, 3), **flags)

        # Snapshot and COUNT registers after saturation; SNAP does not clear
        check = self.check("snapshot after saturation, read through APB", fresh=False)
        self.cycle(check, kind=KIND_ACCEPTED, ignored=True, parity=0x0002, range_bits=range_pattern(1, 4),
                   snap=True, **flags)
        self.cycle(check)
        self.add(APB_READ, check)
        self.cycle(check, kind=KIND_ERROR, ignored=True, parity=0x1000, range_bits=range_pattern(2, 5))
        self.cycle(check, kind=KIND_ACCEPTED, snap=True, **flags)
        self.cycle(check)
        self.add(APB_READ, check)
        self.cycle(check, kind=KIND_ERROR, ignored=True, parity=0x0010, range_bits=range_pattern(4, 6))
        self.add(APB_SNAP, check)
        self.cycle(check, kind=KIND_EMPTY)
        self.add(APB_READ, check)

        # Core reset re-arms the counters and keeps the snapshot, which COUNT hides
        check = self.check("core reset clears the counters, COUNT reads 0 until the next snapshot")
        self.preload(check, range(8), 10000)
        self.cycle(check, kind=KIND_ACCEPTED, truncated=True, ignored=True, parity=0x0080,
                   range_bits=range_pattern(7, 0))
        self.cycle(check, kind=KIND_ERROR, range_bits=range_pattern(3, 1), snap=True)
        self.cycle(check, kind=KIND_ACCEPTED, dropped=True, overflow=True)
        self.add(APB_READ, check)
        self.add(CORE_RESET, check)
        self.cycle(check)
        self.add(APB_READ, check)

        check = self.check("after the core reset every counter counts from 0", fresh=False)
        self.cycle(check, kind=KIND_ERROR, ignored=True, parity=0x0200, range_bits=range_pattern(10, 0))
        self.cycle(check, kind=KIND_ACCEPTED, parity=0x0004, range_bits=range_pattern(3, 1), **flags)
        self.cycle(check, kind=KIND_ACCEPTED, truncated=True, ignored=True)
        self.cycle(check, kind=KIND_EMPTY, range_bits=range_pattern(7, 2), snap=True)
        self.cycle(check, snap=True)
        self.cycle(check)
        self.add(APB_READ, check)

        # SNAP writes alone set what COUNT shows after a core reset
        check = self.check("SNAP writes after a core reset, read through APB")
        self.add(APB_READ, check)
        self.preload(check, [index for index in range(8) if index != model.RANGE], top - 1)
        self.preload(check, [model.RANGE], top - 3)
        self.cycle(check, kind=KIND_ERROR, ignored=True, parity=0x0040, range_bits=range_pattern(2, 0))
        self.cycle(check, kind=KIND_ACCEPTED, parity=0x0800, range_bits=range_pattern(4, 1), **flags)
        self.add(APB_SNAP, check)
        self.add(APB_READ, check)
        self.cycle(check, kind=KIND_ACCEPTED, ignored=True, range_bits=range_pattern(1, 2), **flags)
        self.add(APB_READ, check)
        self.add(APB_SNAP, check)
        self.add(APB_READ, check)

        self.add(END, check)

    def expected(self):
        # The snapshot registers have no reset, so they are unknown until the first
        # snapshot and keep their values through a core reset. COUNT shows them only
        # from a snapshot after the last core reset (snap_valid). The bench sets
        # snap_valid for a forced snapshot, but not once a SNAP write has done so.
        # The registers are compared from the first snapshot of each check, so that
        # a wrong snapshot does not fail the checks after its own.
        model = self.model
        counters = [0] * 8
        snapshot = None
        known = False
        valid = False
        written = False
        rows = []
        saturated_at = {}
        for number, step in enumerate(self.steps):
            if number > 0 and step.check != self.steps[number - 1].check:
                known = False
            if step.op == CYCLE:
                if step.snap:
                    snapshot = list(counters)
                    known = True
                    valid = True
                increments = step.increments(model)
                counters = [model.counter_step(index, counters[index], increments[index]) for index in range(8)]
            elif step.op == PRELOAD:
                for index in range(8):
                    if step.mask >> index & 1:
                        counters[index] = step.value
            elif step.op == CORE_RESET:
                counters = [0] * 8
                valid = False
                written = False
            elif step.op == APB_SNAP:
                snapshot = list(counters)
                known = True
                valid = True
                written = True
            for index in range(8):
                if model.counter_saturated(index, counters[index]):
                    saturated_at.setdefault(index, number)
            flags = 0
            if known:
                flags |= SNAPSHOT_KNOWN
            if valid:
                flags |= SNAP_VALID
            if written:
                flags |= SNAP_WRITTEN
            packed = flags
            for index in reversed(range(8)):
                packed = (packed << 16) | counters[index]
            for index in reversed(range(8)):
                packed = (packed << 16) | (snapshot[index] if snapshot is not None else 0)
            rows.append(packed)
        missing = [model.COUNTER_NAMES[index] for index in range(1, 8) if index not in saturated_at]
        if missing:
            print("saturation-cases: the plan never saturates %s" % ", ".join(missing), file=sys.stderr)
            sys.exit(2)
        return rows


def load_model(folder):
    sys.path.insert(0, str(Path(folder).resolve()))
    try:
        model = importlib.import_module("olenek_model")
    except ImportError as error:
        print("saturation-cases: no model in %s (%s)" % (folder, error), file=sys.stderr)
        sys.exit(2)
    for name in ("counter_step", "counter_saturated", "COUNTER_MAX", "RANGE_MAX_INCREMENT"):
        if not hasattr(model, name):
            print("saturation-cases: the model in %s has no %s, so it is older than release 1.4" % (folder, name),
                  file=sys.stderr)
            sys.exit(2)
    return model


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="folder of olenek_model.py")
    parser.add_argument("--out", required=True, help="folder for stimulus.hex, expected.hex and checks.txt")
    args = parser.parse_args()

    model = load_model(args.model)
    plan = Plan(model)
    plan.build()
    rows = plan.expected()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "stimulus.hex").write_text("".join("%018x\n" % step.word() for step in plan.steps))
    (out / "expected.hex").write_text("".join("%065x\n" % row for row in rows))
    (out / "checks.txt").write_text("".join("%s\n" % name for name in plan.checks))
    print("saturation-cases: %d steps, %d checks, model %s" % (len(plan.steps), len(plan.checks),
                                                                  Path(model.__file__).resolve()))


if __name__ == "__main__":
    main()
