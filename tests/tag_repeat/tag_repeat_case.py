#!/usr/bin/env python3
"""Stimulus, bank preload and expected trigger words of the tag-repeat runs, from the model."""

import argparse
import importlib
import sys
from pathlib import Path

CASES = ("stale", "busy")

# Stale case: first event number, 128 numbers short of the wrap of the 15-bit counter
NUMBER_START = 0x7F80
EVENTS = 330
GAP_EVERY = 24
PEAK_EVERY = 9
REJECT_EVERY = 41
SEED = 32768

# A stale word's tag is that of the first accepted event of its slot at least
# this many numbers after the slot's first word, so that the refresh pointer has
# passed the word 16 numbers or more before the tag comes round.
TARGET_DISTANCE = 32

# Busy case: bank 2 of each view takes 40 updates in every event, more than its 24
# slots, for 288 events from number 0x7F0F. The last event, 0x002F, has no hit and
# finds word 6 of its slot (bin 201) written under its own tag.
BUSY_START = 0x7F0F
BUSY_EVENTS = 288
BUSY_BANK = 2
BUSY_BINS = [32 * word + 8 + 2 * (word % 2) for word in (0, 1, 2, 3, 4, 5, 8, 9)]
TRACK_BIN = 201

# The check of the busy case refreshes only in idle port A cycles, with credits
# saturating at 7.
IDLE_ONLY_LIMIT = 7

END_MARK = "f" * 16


def load_modules(folder):
    sys.path.insert(0, str(Path(folder).resolve()))
    try:
        return importlib.import_module("olenek_model"), importlib.import_module("gen_cases")
    except ImportError as error:
        raise SystemExit("tag repeat: cannot import the model from %s: %s" % (folder, error))


def traffic(gen, model):
    """Tracks with a few noisy events, short rejected frames and idle gaps."""
    case = gen.Case("tag_repeat", seed=SEED)
    rng = case.rng
    for index in range(EVENTS):
        if index % GAP_EVERY == GAP_EVERY - 1:
            case.idle(rng.randrange(3, 40))
        if index % REJECT_EVERY == REJECT_EVERY - 1:
            # A short frame of four words or more burns its number and earns a refresh credit.
            case.event(gen.Planes(), words=rng.randrange(5, 20))
            continue
        u_tracks = gen.random_tracks(rng, rng.choice((1, 2, 2, 3)), 12, 500)
        v_tracks = gen.random_tracks(rng, rng.choice((1, 2, 2, 3)), 12, 500)
        skips = {}
        if index % 5 == 2:
            skips[(0, u_tracks[0])] = (rng.randrange(model.PLANES),)
        if index % PEAK_EVERY == 4:
            case.peak_event(u_tracks, v_tracks, skips)
        else:
            case.tracks_event(u_tracks, v_tracks, skips)
    case.idle(100)
    return case.ops + [model.End()]


class Run:
    """One pass of the model from the preloaded state. Refresh can be left out in
    some banks, which is what the bench's failing copies of the RTL do, or kept to
    idle port A cycles."""

    def __init__(self, model, start, memory=None, without_refresh=(), idle_only=False, watch=None):
        self.model = model
        self.start = start
        self.memory = memory
        self.without_refresh = set(without_refresh)
        self.idle_only = idle_only
        self.watch = watch

    def play(self, ops):
        model = self.model
        without = self.without_refresh
        idle_only = self.idle_only
        watch = self.watch

        class Core(model.Core):
            def _add_credit(core, view, bank):
                if (view, bank) in without:
                    return
                if idle_only:
                    core.credits[view][bank] = min(IDLE_ONLY_LIMIT, core.credits[view][bank] + 1)
                    return
                super()._add_credit(view, bank)

            def _refresh_urgent(core, view, bank):
                return not idle_only and super()._refresh_urgent(view, bank)

            def _banks(core, t):
                pointers = [list(row) for row in core.refresh_ptrs]
                super()._banks(t)
                if watch is not None:
                    watch.banks(core, pointers)

            def _start_frame(core, t):
                frame = super()._start_frame(t)
                if watch is not None:
                    watch.frame(core, frame)
                return frame

        player = model.Model()
        core = Core(model.QDEPTH, model.ROAD_DEPTH, player._bind_config)
        core.ready = True
        core.hold = False
        core.number = self.start
        core.last_assigned = (self.start - 1) & model.NUMBER_MASK
        if self.memory is not None:
            core.memory = [[list(words) for words in view] for view in self.memory]
        player.core = core
        self.core = core
        return player.run(ops)


def stale_words(model, events):
    """Words that the banks would hold if nothing had rewritten them for 32,768 numbers.

    In each bank four slots get one stale word, at an even or odd word and a
    position that change with the slot, with a full plane mask or three planes.
    Its tag is that of an accepted event of the slot two or three rounds of
    numbers later, so the word would read as that event's own masks if the
    refresh had missed it.
    """
    accepted = {}
    for event in events:
        if event.kind == model.Event.ACCEPTED and not event.error:
            accepted[event.frame.number] = event
    memory = [[[0] * model.BANK_WORDS for bank in range(model.BANKS)] for view in range(model.VIEWS)]
    plan = []
    for view in range(model.VIEWS):
        for bank in range(model.BANKS):
            index = view * model.BANKS + bank
            for slot in range(16):
                if (slot + index) % 4:
                    continue
                word = (slot + 3 * index + slot // 4) % 16
                position = (slot // 4 + index) % 4
                first = (NUMBER_START + 16 * slot) & model.NUMBER_MASK
                number = None
                for offset in range(TARGET_DISTANCE + 16 * (index // 4 % 2), 16 * 20):
                    candidate = (first + offset) & model.NUMBER_MASK
                    if candidate & 15 == slot and candidate in accepted:
                        number = candidate
                        break
                if number is None:
                    raise SystemExit("tag repeat: no accepted event of slot %d after number %04x" % (slot, first))
                masks = [0, 0, 0, 0]
                masks[position] = 0x1F if (slot // 4) % 2 == 0 else 0x0B
                address = 16 * slot + word
                memory[view][bank][address] = model.make_word(masks, model.number_tag(number))
                plan.append((view, bank, address, number))
    return memory, plan


def differing(first, second):
    return sum(1 for a, b in zip(first.words, second.words) if a != b) + abs(len(first.words) - len(second.words))


def describe(word):
    return "bx=%03x flags=%s roads=%d/%d pairs=%d (%d,%d)" % (
        word >> 52, format((word >> 48) & 15, "04b"), (word >> 44) & 15, (word >> 40) & 15,
        (word >> 36) & 15, (word >> 27) & 511, (word >> 18) & 511)


def stale_case(model, gen, banks):
    """Returns (status, plan) of the stale-word case."""
    ops = traffic(gen, model)
    clean = Run(model, NUMBER_START).play(ops)
    memory, plan = stale_words(model, clean.events)
    expected = Run(model, NUMBER_START, memory).play(ops)
    ghosts = Run(model, NUMBER_START, memory, [(view, bank) for view in range(model.VIEWS)
                                               for bank in range(model.BANKS)]).play(ops)

    # The case is useful only if the refresh is what keeps the stale words out.
    accepted = [event for event in expected.events if event.kind == model.Event.ACCEPTED and not event.error]
    changed = differing(ghosts, expected)
    print("tag repeat, stale words: %d trigger words, %d accepted events, numbers %04x to %04x, %d stale words"
          % (len(expected.words), len(accepted), NUMBER_START, accepted[-1].frame.number, len(plan)))
    print("tag repeat, stale words: without refresh the model gives %d different trigger words" % changed)
    if expected.words != clean.words:
        print("tag repeat: stale words reach a trigger word although every bank refreshes "
              "(%d words differ from the run without them)" % differing(expected, clean))
        return 1, None
    if changed == 0:
        print("tag repeat: the stale words change no trigger word without refresh")
        return 1, None
    if banks:
        for view in range(model.VIEWS):
            for bank in range(model.BANKS):
                alone = Run(model, NUMBER_START, memory, [(view, bank)]).play(ops)
                count = differing(alone, expected)
                print("tag repeat, stale words: without refresh in bank %d, %d different trigger words"
                      % (view * model.BANKS + bank, count))
                if count == 0:
                    return 1, None
    listing = ["bank %2d word %02x tag %03x of number %04x: %08x"
               % (view * model.BANKS + bank, address, model.number_tag(number), number, memory[view][bank][address])
               for view, bank, address, number in plan]
    return 0, (ops, expected.words, memory, listing, NUMBER_START)


def busy_traffic(gen, model):
    """Eight clusters of every plane in one bank of each view, in every event, then an event with no hit."""
    case = gen.Case("tag_repeat_busy")
    planes = gen.Planes()
    for lane in range(model.LANES):
        for b in BUSY_BINS:
            planes.add(lane, b)
    for index in range(BUSY_EVENTS):
        case.event(planes)
    case.event(gen.Planes())
    case.idle(100)
    return case.ops + [model.End()]


class Watch:
    """Refresh pointers of the busy banks when the last event starts, and the
    numbers at which the preloaded word is refreshed."""

    def __init__(self, last, address):
        self.last = last
        self.address = address
        self.at_last = None
        self.refreshed = {}

    def banks(self, core, pointers):
        for view in range(len(pointers)):
            before = pointers[view][BUSY_BANK]
            if before == self.address and core.refresh_ptrs[view][BUSY_BANK] != before:
                self.refreshed.setdefault(view, []).append(core.number)

    def frame(self, core, frame):
        if frame.number == self.last:
            self.at_last = [row[BUSY_BANK] for row in core.refresh_ptrs]


def busy_case(model, gen):
    """Returns (status, plan) of the busy-bank case."""
    last = (BUSY_START + BUSY_EVENTS) & model.NUMBER_MASK
    banks_used = {gen.bank_of(b) for b in BUSY_BINS + [TRACK_BIN]}
    if (BUSY_START ^ last) & 15 or banks_used != {BUSY_BANK}:
        print("tag repeat: the busy case's numbers or bins do not fit its bank and slot")
        return 1, None
    address = 16 * (last & 15) + (TRACK_BIN >> 5)
    if any(b >> 5 == TRACK_BIN >> 5 for b in BUSY_BINS):
        print("tag repeat: the busy updates write the word of the track")
        return 1, None

    # The word that a track at bin 201 of event `last` - 32,768 would have left
    masks = [0, 0, 0, 0]
    masks[TRACK_BIN & 3] = (1 << model.PLANES) - 1
    memory = [[[0] * model.BANK_WORDS for bank in range(model.BANKS)] for view in range(model.VIEWS)]
    for view in range(model.VIEWS):
        memory[view][BUSY_BANK][address] = model.make_word(masks, model.number_tag(last))

    ops = busy_traffic(gen, model)
    watch = Watch(last, address)
    expected = Run(model, BUSY_START, memory, watch=watch).play(ops)
    before = Watch(last, address)
    idle_only = Run(model, BUSY_START, memory, idle_only=True, watch=before).play(ops)

    banks = " and ".join("%d" % (view * model.BANKS + BUSY_BANK) for view in range(model.VIEWS))
    flagged = sum(1 for word in expected.words[:-1] if (word >> 49) & 1)
    print("tag repeat, busy bank: %d trigger words, numbers %04x to %04x, %d events with %d updates in banks %s "
          "(%d flagged as dropped), word %02x preloaded with a track at bin %d under the tag of %04x"
          % (len(expected.words), BUSY_START, last, BUSY_EVENTS, model.PLANES * len(BUSY_BINS), banks, flagged,
             address, TRACK_BIN, last))
    refreshed = ", ".join(
        "bank %d at %s" % (view * model.BANKS + BUSY_BANK,
                           " ".join("%04x" % number for number in watch.refreshed.get(view, [])) or "none")
        for view in range(model.VIEWS))
    print("tag repeat, busy bank: refresh pointers %s when %04x starts, word %02x refreshed in %s"
          % (" ".join("%02x" % value for value in watch.at_last), last, address, refreshed))
    print("tag repeat, busy bank: refreshing only in idle cycles, pointers %s when %04x starts, "
          "%d different trigger words, the last %s"
          % (" ".join("%02x" % value for value in before.at_last), last, differing(idle_only, expected),
             describe(idle_only.words[-1])))
    print("tag repeat, busy bank: the last word from the model is %s" % describe(expected.words[-1]))

    # The case is useful only if the busy bank keeps the word without the urgent
    # refresh and the refresh clears it.
    cleared = all(watch.refreshed.get(view) for view in range(model.VIEWS))
    if (expected.words[-1] >> 36) & 0xFFF or not cleared or any(before.refreshed.values()):
        print("tag repeat: the busy case does not hold the bank busy, or the refresh does not clear the word")
        return 1, None
    if idle_only.words[-1] == expected.words[-1]:
        print("tag repeat: the preloaded word changes no trigger word when refreshing only in idle cycles")
        return 1, None
    listing = ["bank %2d word %02x tag %03x of number %04x: %08x"
               % (view * model.BANKS + BUSY_BANK, address, model.number_tag(last), last,
                  memory[view][BUSY_BANK][address]) for view in range(model.VIEWS)]
    return 0, (ops, expected.words, memory, listing, BUSY_START)


def write_plan(model, gen, out, plan):
    ops, words, memory, listing, start = plan
    with open(out / "stimulus.hex", "w") as stimulus:
        for op in ops:
            if isinstance(op, model.Hits) or isinstance(op, model.End):
                stimulus.write(gen.stim_line(op) + "\n")
    with open(out / "expected.hex", "w") as expected:
        for word in words:
            expected.write("%016x\n" % word)
        expected.write(END_MARK + "\n")
    with open(out / "preload.hex", "w") as preload:
        for view in range(model.VIEWS):
            for bank in range(model.BANKS):
                for value in memory[view][bank]:
                    preload.write("%08x\n" % value)
    with open(out / "stale_words.txt", "w") as stale:
        stale.write("\n".join(listing) + "\n")
    with open(out / "number.txt", "w") as number:
        number.write("%04x\n" % start)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="folder of olenek_model.py and gen_cases.py")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--case", choices=CASES, default=CASES[0])
    parser.add_argument("--banks", action="store_true",
                        help="stale case: also show, bank by bank, that its stale words alone change trigger words")
    args = parser.parse_args()
    model, gen = load_modules(args.model)
    args.out.mkdir(parents=True, exist_ok=True)

    if args.case == "stale":
        status, plan = stale_case(model, gen, args.banks)
    else:
        status, plan = busy_case(model, gen)
    if status:
        return status
    write_plan(model, gen, args.out, plan)
    return 0


if __name__ == "__main__":
    sys.exit(main())
