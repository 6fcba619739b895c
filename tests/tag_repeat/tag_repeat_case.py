#!/usr/bin/env python3
"""Stimulus, bank preload and expected trigger words of the tag-repeat run, from the model."""

import argparse
import importlib
import sys
from pathlib import Path

# First event number, 128 numbers short of the wrap of the 15-bit counter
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
    some banks, which is what the bench's failing copies of the RTL do."""

    def __init__(self, model, memory=None, without_refresh=()):
        self.model = model
        self.memory = memory
        self.without_refresh = set(without_refresh)

    def play(self, ops):
        model = self.model
        without = self.without_refresh

        class Core(model.Core):
            def _credit_pulse(core):
                super()._credit_pulse()
                for view, bank in without:
                    core.credits[view][bank] = 0

        player = model.Model()
        core = Core(model.QDEPTH, model.ROAD_DEPTH, player._bind_config)
        core.ready = True
        core.hold = False
        core.number = NUMBER_START
        core.last_assigned = (NUMBER_START - 1) & model.NUMBER_MASK
        if self.memory is not None:
            core.memory = [[list(words) for words in view] for view in self.memory]
        player.core = core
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="folder of olenek_model.py and gen_cases.py")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--banks", action="store_true",
                        help="also show, bank by bank, that its stale words alone change trigger words")
    args = parser.parse_args()
    model, gen = load_modules(args.model)
    args.out.mkdir(parents=True, exist_ok=True)

    ops = traffic(gen, model)
    clean = Run(model).play(ops)
    memory, plan = stale_words(model, clean.events)
    expected = Run(model, memory).play(ops)
    ghosts = Run(model, memory, [(view, bank) for view in range(model.VIEWS)
                                 for bank in range(model.BANKS)]).play(ops)

    # The case is useful only if the refresh is what keeps the stale words out.
    accepted = [event for event in expected.events if event.kind == model.Event.ACCEPTED and not event.error]
    changed = differing(ghosts, expected)
    print("tag repeat: %d trigger words, %d accepted events, numbers %04x to %04x, %d stale words"
          % (len(expected.words), len(accepted), NUMBER_START, accepted[-1].frame.number, len(plan)))
    print("tag repeat: without refresh the model gives %d different trigger words" % changed)
    if expected.words != clean.words:
        print("tag repeat: stale words reach a trigger word although every bank refreshes "
              "(%d words differ from the run without them)" % differing(expected, clean))
        return 1
    if changed == 0:
        print("tag repeat: the stale words change no trigger word without refresh")
        return 1
    if args.banks:
        for view in range(model.VIEWS):
            for bank in range(model.BANKS):
                alone = Run(model, memory, [(view, bank)]).play(ops)
                count = differing(alone, expected)
                print("tag repeat: without refresh in bank %d, %d different trigger words"
                      % (view * model.BANKS + bank, count))
                if count == 0:
                    return 1

    # Files for the bench
    with open(args.out / "stimulus.hex", "w") as stimulus:
        for op in ops:
            if isinstance(op, model.Hits) or isinstance(op, model.End):
                stimulus.write(gen.stim_line(op) + "\n")
    with open(args.out / "expected.hex", "w") as words:
        for word in expected.words:
            words.write("%016x\n" % word)
        words.write(END_MARK + "\n")
    with open(args.out / "preload.hex", "w") as preload:
        for view in range(model.VIEWS):
            for bank in range(model.BANKS):
                for value in memory[view][bank]:
                    preload.write("%08x\n" % value)
    with open(args.out / "stale_words.txt", "w") as listing:
        for view, bank, address, number in plan:
            listing.write("bank %2d word %02x tag %03x of number %04x: %08x\n"
                          % (view * model.BANKS + bank, address, model.number_tag(number), number,
                             memory[view][bank][address]))
    with open(args.out / "number.txt", "w") as number:
        number.write("%04x\n" % NUMBER_START)
    return 0


if __name__ == "__main__":
    sys.exit(main())
