"""Cycle-accurate reference model of the Olenek-RF road finder.

The core is stepped one input-register cycle at a time. Frames, cluster finders,
projection, crossbars, bank queues, the bank port schedule and the bank words
(tag, parity, refresh and initialization) follow the hardware cycle by cycle,
so truncation, drops and leftover words come out as they would on the chip.
Road finding, pairing and the trigger word are computed from the scanned bank
words of each event, and Model.run() plays a whole test case.
"""

from collections import deque
from dataclasses import dataclass

# Sizes
LANES = 10
PLANES = 5
VIEWS = 2
BANKS = 8
STRIPS = 512
FRAME_WORDS = 32
CLUSTERS_KEPT = 8
CLUSTER_QUEUE_DEPTH = 16
BANK_WORDS = 256
SCAN_WORDS = 16

# Default parameters of the block
QDEPTH = 6
ROAD_DEPTH = 6

# Cycles after the hit_eoe word (cycle 0) of an accepted event
LAST_ISSUE = 27
DEADLINE_FLUSH = 28
SCAN_START = 30
REFRESH_CREDIT = 45
TRIGGER_LOAD = 63
LATENCY = 64

# A bank with this many refresh credits refreshes ahead of an update. Its 4-bit
# counter never holds more than 13, so no credit is lost.
REFRESH_URGENT = 8
CREDIT_MAX = 15
NUMBER_MASK = 0x7FFF

# Test-case timing rules
CONFIG_WINDOW = 100
IDLE_BEFORE_BLOCKING = 100
RESET_RELEASE_UNCERTAINTY = 4
SURELY_INITIALIZING = 200
SURELY_SEEN_RESET = 16

# Counters
TRIGGERS = 0
FRAME_ERRORS = 1
TRUNCATED = 2
DROPPED = 3
OVERFLOW = 4
PARITY = 5
RANGE = 6
IGNORED = 7
COUNTER_NAMES = ("TRIGGERS", "FRAME_ERRORS", "TRUNCATED", "DROPPED",
                 "OVERFLOW", "PARITY", "RANGE", "IGNORED")
COUNTER_MAX = 0xFFFF
RANGE_MAX_INCREMENT = 10


def counter_step(index, value, increment):
    """Counter value after one cycle's increment. TRIGGERS wraps, and counters 1 to 7
    do not add an increment that would carry them past 65,535."""
    total = value + increment
    if index == TRIGGERS:
        return total & COUNTER_MAX
    return value if total > COUNTER_MAX else total


def counter_saturated(index, value):
    """A saturated reading means at least this many, since a later increment may have
    been refused. RANGE stops anywhere from 65,526 up."""
    if index == TRIGGERS:
        return False
    largest = RANGE_MAX_INCREMENT if index == RANGE else 1
    return value > COUNTER_MAX - largest

# APB register map
ADDR_ID = 0x000
ADDR_OFFSET = 0x010
ADDR_THRESH = 0x040
ADDR_CUT_SUM = 0x044
ADDR_CUT_DIFF = 0x048
ADDR_STATUS = 0x050
ADDR_BIST_FAIL = 0x054
ADDR_SNAP = 0x060
ADDR_COUNT = 0x080
ID_VALUE = 0x4F4C5246
CUT_SUM_RESET = 0x03FF0000
CUT_DIFF_RESET = 0x01FF0200


class CaseError(Exception):
    """A test case asks for something whose outcome the model cannot fix."""


def signed10(value):
    value &= 0x3FF
    return value - 0x400 if value & 0x200 else value


def popcount(value):
    return bin(value).count("1")


# Bank words

def word_tag(value):
    return (value >> 10) & 0x7FF


def word_parity_ok(value):
    return popcount(value) % 2 == 0


def word_masks(value):
    return [value & 0x1F, (value >> 5) & 0x1F, (value >> 21) & 0x1F, (value >> 26) & 0x1F]


def make_word(masks, tag):
    value = masks[0] | masks[1] << 5 | tag << 10 | masks[2] << 21 | masks[3] << 26
    return value | (popcount(value) & 1) << 31


def number_tag(number):
    return (number >> 4) & 0x7FF


# Configuration

@dataclass(frozen=True)
class ConfigSet:
    offsets: tuple
    thresh: int
    sum_min: int
    sum_max: int
    diff_min: int
    diff_max: int

    def threshold(self, view):
        return 4 if (self.thresh >> view) & 1 else 3


class ApbRegisters:
    """Configuration registers as seen from APB."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.offset = [0] * LANES
        self.thresh = 0
        self.cut_sum = CUT_SUM_RESET
        self.cut_diff = CUT_DIFF_RESET

    @staticmethod
    def is_config(addr):
        return (ADDR_OFFSET <= addr < ADDR_OFFSET + 4 * LANES
                or addr in (ADDR_THRESH, ADDR_CUT_SUM, ADDR_CUT_DIFF))

    def write(self, addr, data):
        if ADDR_OFFSET <= addr < ADDR_OFFSET + 4 * LANES:
            self.offset[(addr - ADDR_OFFSET) // 4] = data & 0x3FF
        elif addr == ADDR_THRESH:
            self.thresh = data & 0x3
        elif addr == ADDR_CUT_SUM:
            self.cut_sum = data & 0x03FF03FF
        elif addr == ADDR_CUT_DIFF:
            self.cut_diff = data & 0x03FF03FF

    def read_config(self, addr):
        if ADDR_OFFSET <= addr < ADDR_OFFSET + 4 * LANES:
            return self.offset[(addr - ADDR_OFFSET) // 4]
        return {ADDR_THRESH: self.thresh, ADDR_CUT_SUM: self.cut_sum,
                ADDR_CUT_DIFF: self.cut_diff}[addr]

    def config(self):
        return ConfigSet(
            offsets=tuple(signed10(value) for value in self.offset),
            thresh=self.thresh,
            sum_min=self.cut_sum & 0x3FF,
            sum_max=(self.cut_sum >> 16) & 0x3FF,
            diff_min=signed10(self.cut_diff),
            diff_max=signed10(self.cut_diff >> 16))


# Road finder and pairing

def find_roads(masks, threshold, depth):
    """Return (kept roads, overflow) for the 512 plane masks of one view."""
    roads = []
    run_start = None
    for b in range(STRIPS + 1):
        road = False
        if b < STRIPS:
            window = masks[b]
            if b > 0:
                window |= masks[b - 1]
            if b < STRIPS - 1:
                window |= masks[b + 1]
            road = popcount(window) >= threshold
        if road and run_start is None:
            run_start = b
        elif not road and run_start is not None:
            roads.append((run_start + b - 1) // 2)
            run_start = None
    return roads[:depth], len(roads) > depth


def pair_roads(u_roads, v_roads, config):
    """Return (pair count, first two pairs, pruned crossings) of one event."""
    inside = [[config.sum_min <= u + v <= config.sum_max
               and config.diff_min <= u - v <= config.diff_max
               for v in v_roads] for u in u_roads]
    kept = [row[:] for row in inside]
    pruned = 0

    # Ghost pruning, only with two or more roads in both views
    if len(u_roads) >= 2 and len(v_roads) >= 2:
        row_count = [sum(row) for row in inside]
        column_count = [sum(inside[i][j] for i in range(len(u_roads)))
                        for j in range(len(v_roads))]
        unique = [[inside[i][j] and (row_count[i] == 1 or column_count[j] == 1)
                   for j in range(len(v_roads))] for i in range(len(u_roads))]
        for i in range(len(u_roads)):
            for j in range(len(v_roads)):
                if inside[i][j] and not unique[i][j]:
                    row_has = any(unique[i])
                    column_has = any(unique[x][j] for x in range(len(u_roads)))
                    if row_has and column_has:
                        kept[i][j] = False
                        pruned += 1

    pairs = [(u_roads[i], v_roads[j]) for i in range(len(u_roads))
             for j in range(len(v_roads)) if kept[i][j]]
    return min(len(pairs), 15), pairs[:2], pruned


# Trigger word

def trigger_word(bx, error=False, overflow=False, dropped=False, truncated=False,
                 u_count=0, v_count=0, pair_count=0, pairs=()):
    pairs = list(pairs) + [(0, 0)] * (2 - len(pairs))
    return (bx << 52 | int(error) << 51 | int(overflow) << 50 | int(dropped) << 49
            | int(truncated) << 48 | u_count << 44 | v_count << 40 | pair_count << 36
            | pairs[0][0] << 27 | pairs[0][1] << 18 | pairs[1][0] << 9 | pairs[1][1])


def describe_trigger(word):
    fields = []
    for name, bit in (("err", 51), ("ovf", 50), ("drop", 49), ("trunc", 48)):
        if (word >> bit) & 1:
            fields.append(name)
    return ("bx=%03x roads=%d/%d pairs=%d (%d,%d) (%d,%d) %s" % (
        word >> 52, (word >> 44) & 15, (word >> 40) & 15, (word >> 36) & 15,
        (word >> 27) & 511, (word >> 18) & 511, (word >> 9) & 511, word & 511,
        " ".join(fields))).rstrip()


# Stimulus operations

@dataclass
class Hits:
    """One stream cycle on the hit lanes."""
    eoe: bool = False
    bx: int = 0
    valid: int = 0
    lanes: tuple = (0,) * LANES


@dataclass
class ApbWrite:
    addr: int
    data: int


@dataclass
class End:
    pass


@dataclass
class CoreReset:
    cycles: int = 8


@dataclass
class ApbReset:
    cycles: int = 4


@dataclass
class Wait:
    cycles: int = 0


@dataclass
class ApbRead:
    addr: int
    data: int = None
    error: bool = None


@dataclass
class Snapshot:
    pass


@dataclass
class Bist:
    fail: int = 0


@dataclass
class BistEnable:
    value: int


# Core

class Frame:
    def __init__(self, f, number, config):
        self.f = f
        self.number = number
        self.config = config
        self.k = 0
        self.rejected = False
        self.run_start = [None] * LANES
        self.kept = [0] * LANES
        self.truncated = False
        self.drops = 0

    @property
    def dropped(self):
        return self.drops > 0


class Event:
    ACCEPTED = "accepted"
    REJECTED = "rejected"
    EMPTY = "empty"

    def __init__(self, cycle, bx, kind, frame=None):
        self.cycle = cycle
        self.bx = bx
        self.kind = kind
        self.frame = frame
        self.error = kind == Event.REJECTED
        self.masks = None
        if kind == Event.ACCEPTED:
            self.masks = [[0] * STRIPS for view in range(VIEWS)]
        self.aborted = False
        self.word = None
        self.roads = None
        self.pruned = 0


class Core:
    """The clk domain of the block: event control, datapath, banks and counters."""

    # Bank whose port use the queue study logs
    LOGGED_BANK = (0, 4)

    def __init__(self, qdepth, road_depth, bind_config, log_slots=False):
        self.qdepth = qdepth
        self.road_depth = road_depth
        self.bind_config = bind_config
        self.t = 0
        self.outputs = []
        self.finished = []
        self.stats = {"cluster_queue": 0, "bank_queue": 0, "deadline": 0,
                      "max_cluster_queue": 0, "max_bank_queue": 0, "max_credit": 0, "refresh_ahead": 0}
        self.slot_log = [] if log_slots else None
        self.reset()

    def reset(self):
        self.ready = False
        self.hold = True
        self.counters = [0] * 8
        self.initialize_banks()
        self.number = 0
        self.last_assigned = NUMBER_MASK
        self.f_next = 0
        self.frame = None
        self.events = []
        self.credits = [[0] * BANKS for view in range(VIEWS)]
        self.credits_owed = 0
        self.credit_carried = False
        self.refresh_ptrs = [[0] * BANKS for view in range(VIEWS)]
        self.last_eoe = None
        self.pending_push = {}
        self.cluster_queues = [deque() for lane in range(LANES)]
        self.crossbar = {}
        self.bank_queues = [[[deque() for plane in range(PLANES)] for bank in range(BANKS)]
                            for view in range(VIEWS)]
        self.rejection_flush = {}
        self.recent_issues = [[deque(maxlen=2) for bank in range(BANKS)] for view in range(VIEWS)]

    def initialize_banks(self):
        self.memory = [[[0] * BANK_WORDS for bank in range(BANKS)] for view in range(VIEWS)]

    def count(self, index, increment=1):
        self.counters[index] = counter_step(index, self.counters[index], increment)

    def quiescent(self):
        if self.events or self.frame is not None or self.credits_owed or any(map(any, self.credits)):
            return False
        if any(self.cluster_queues) or any(self.pending_push.values()):
            return False
        if any(self.crossbar.values()):
            return False
        return not any(queue for view in self.bank_queues for bank in view for queue in bank)

    # One cycle of the input register

    def step(self, hits):
        t = self.t
        self._start_of_cycle_flushes(t)
        self._banks(t)
        self._pop_clusters(t)
        self._write_bank_queues(t)
        self._push_clusters(t)
        self._take_input(t, hits)
        self._refresh_credits(t)
        self._deliver_credit()
        self._load_triggers(t)
        self.t += 1

    # Flushes

    def _start_of_cycle_flushes(self, t):
        frame = self.rejection_flush.pop(t, None)
        if frame is not None:
            self._flush(frame)
        for event in self.events:
            if event.kind == Event.ACCEPTED and not event.aborted and t - event.cycle == DEADLINE_FLUSH:
                removed = self._flush(event.frame)
                event.frame.drops += removed
                self.stats["deadline"] += removed

    def _flush(self, frame):
        removed = 0
        for cycle in list(self.pending_push):
            items = self.pending_push[cycle]
            kept = [item for item in items if item[1] is not frame]
            removed += len(items) - len(kept)
            self.pending_push[cycle] = kept
        for lane in range(LANES):
            queue = self.cluster_queues[lane]
            kept = [item for item in queue if item[0] is not frame]
            removed += len(queue) - len(kept)
            self.cluster_queues[lane] = deque(kept)
        for cycle in list(self.crossbar):
            items = self.crossbar[cycle]
            kept = [item for item in items if item[-1] is not frame]
            removed += len(items) - len(kept)
            self.crossbar[cycle] = kept
        for view in range(VIEWS):
            for bank in range(BANKS):
                queues = self.bank_queues[view][bank]
                for plane in range(PLANES):
                    queue = queues[plane]
                    kept = [item for item in queue if item[0] is not frame]
                    removed += len(queue) - len(kept)
                    queues[plane] = deque(kept)
        return removed

    # Bank ports

    def _scanning_event(self, t):
        for event in self.events:
            if (event.kind == Event.ACCEPTED and not event.aborted
                    and SCAN_START <= t - event.cycle < SCAN_START + SCAN_WORDS):
                return event
        return None

    def _priority_f(self, t):
        for event in self.events:
            if event.kind == Event.ACCEPTED and not event.aborted and t - event.cycle <= LAST_ISSUE:
                return event.frame.f
        if self.frame is not None and not self.frame.rejected:
            return self.frame.f
        return None

    def live_tag(self, slot):
        last = self.last_assigned
        return number_tag((last - (((last & 15) - slot) % 16)) & NUMBER_MASK)

    def _banks(self, t):
        scan = self._scanning_event(t)
        scan_word = t - scan.cycle - SCAN_START if scan is not None else None
        update_slot = scan is None or scan_word & 2
        prio_f = self._priority_f(t)
        parity_error = False

        for view in range(VIEWS):
            for bank in range(BANKS):
                memory = self.memory[view][bank]
                recent = self.recent_issues[view][bank]

                # Scan read on port A. A write that lands on the edge of the scan
                # read gives the scan the written word. A write issued in the cycle
                # before lands one edge later, so the scan takes the word from
                # before it.
                if scan is not None:
                    slot = scan.frame.number & 15
                    addr = slot * 16 + scan_word
                    value = memory[addr]
                    for cycle, written_addr, before in recent:
                        if cycle == t - 1 and written_addr == addr:
                            value = before
                    if not word_parity_ok(value):
                        parity_error = True
                    elif word_tag(value) == number_tag(scan.frame.number):
                        masks = word_masks(value)
                        base = 32 * scan_word + 4 * bank
                        for position in range(4):
                            scan.masks[view][base + position] = masks[position]

                # Oldest frame first, then the lowest plane. Outside the scan a
                # bank with eight credits or more refreshes ahead of any update.
                chosen = None
                if update_slot:
                    queues = self.bank_queues[view][bank]
                    for plane in range(PLANES):
                        queue = queues[plane]
                        if queue and queue[0][3] <= t:
                            if queue[0][0].f == prio_f:
                                chosen = plane
                                break
                            if chosen is None:
                                chosen = plane
                if scan is None and self._refresh_urgent(view, bank):
                    if chosen is not None:
                        self.stats["refresh_ahead"] += 1
                    chosen = None

                # Update on port A, or on port B during the scan. Forwarding from
                # the two writes ahead makes the read-modify-write behave as if it
                # completed at issue, so the merge is applied here.
                refreshed = False
                if chosen is not None:
                    frame, word, position, eligible = queues[chosen].popleft()
                    slot = frame.number & 15
                    addr = slot * 16 + word
                    tag = number_tag(frame.number)
                    value = memory[addr]
                    masks = [0, 0, 0, 0]
                    if not word_parity_ok(value):
                        parity_error = True
                    elif word_tag(value) == tag:
                        masks = word_masks(value)
                    masks[position] |= 1 << chosen
                    memory[addr] = make_word(masks, tag)
                    recent.append((t, addr, value))

                # Refresh in a port A cycle that no update takes
                elif scan is None and self.credits[view][bank] > 0:
                    refreshed = True
                    self.credits[view][bank] -= 1
                    addr = self.refresh_ptrs[view][bank]
                    self.refresh_ptrs[view][bank] = (addr + 1) & 0xFF
                    value = memory[addr]
                    live = self.live_tag(addr >> 4)
                    if not word_parity_ok(value):
                        parity_error = True
                        memory[addr] = make_word([0, 0, 0, 0], live)
                    elif word_tag(value) != live:
                        memory[addr] = make_word([0, 0, 0, 0], live)
                    recent.append((t, addr, value))

                if self.slot_log is not None and (view, bank) == self.LOGGED_BANK:
                    kind = "A" if scan is None else "B" if update_slot else "S"
                    action = "U" if chosen is not None else "R" if refreshed else "-"
                    self.slot_log.append(kind + action)

        if parity_error:
            self.count(PARITY)

    # Cluster queues, projection and crossbar

    def _pop_clusters(self, t):
        out_of_range = 0
        for lane in range(LANES):
            queue = self.cluster_queues[lane]
            if not queue:
                continue
            frame, position = queue.popleft()
            b = position + frame.config.offsets[lane]
            if not 0 <= b < STRIPS:
                out_of_range += 1
                continue
            item = (lane // PLANES, (b >> 2) & 7, lane % PLANES, b >> 5, b & 3, frame)
            self.crossbar.setdefault(t + 2, []).append(item)
        # One cycle's clusters out of range are one increment, refused whole at the limit.
        if out_of_range:
            self.count(RANGE, out_of_range)

    def _write_bank_queues(self, t):
        for view, bank, plane, word, position, frame in self.crossbar.pop(t, ()):
            queue = self.bank_queues[view][bank][plane]
            if len(queue) >= self.qdepth:
                frame.drops += 1
                self.stats["bank_queue"] += 1
                continue
            queue.append((frame, word, position, t + 1))
            if len(queue) > self.stats["max_bank_queue"]:
                self.stats["max_bank_queue"] = len(queue)

    def _push_clusters(self, t):
        for lane, frame, position in self.pending_push.pop(t, ()):
            queue = self.cluster_queues[lane]
            if len(queue) >= CLUSTER_QUEUE_DEPTH:
                frame.drops += 1
                self.stats["cluster_queue"] += 1
                continue
            queue.append((frame, position))
            if len(queue) > self.stats["max_cluster_queue"]:
                self.stats["max_cluster_queue"] = len(queue)

    # Frames and cluster finders

    def _take_input(self, t, hits):
        valid = hits.valid if hits is not None else 0
        eoe = hits.eoe if hits is not None else False
        if not self.ready:
            if valid or eoe:
                self.count(IGNORED)
            return

        frame = self.frame
        if frame is None:
            if valid:
                frame = self._start_frame(t)
            elif eoe:
                self._add_event(Event(t, hits.bx, Event.EMPTY))
                return
            else:
                return

        # Long frame waiting for the hit_eoe that closes it
        if frame.rejected:
            if eoe:
                self._add_event(Event(t, hits.bx, Event.REJECTED, frame))
                self.frame = None
            return

        # A 33rd word makes a long frame, even when hit_eoe closes it in the same cycle
        if frame.k == FRAME_WORDS:
            self._reject(frame, t, burn=True)
            if eoe:
                self._add_event(Event(t, hits.bx, Event.REJECTED, frame))
                self.frame = None
            return

        # Short frame; with fewer than four words nothing of it can have reached
        # a bank, so it keeps its number for the next frame
        if eoe and frame.k < FRAME_WORDS - 1:
            self._reject(frame, t, burn=frame.k >= 3)
            self._add_event(Event(t, hits.bx, Event.REJECTED, frame))
            self.frame = None
            return

        self._find_clusters(frame, t, hits, last=eoe)

        # Accepted frame
        if eoe:
            event = Event(t, hits.bx, Event.ACCEPTED, frame)
            self._add_event(event)
            self.number = (self.number + 1) & NUMBER_MASK
            self.frame = None
        else:
            frame.k += 1

    def _start_frame(self, t):
        f = self.f_next
        for event in self.events:
            if event.kind == Event.ACCEPTED and event.frame.f == f and t - event.cycle <= SCAN_START:
                raise AssertionError("frame id %d reused before the scan of its last event" % f)
        frame = Frame(f, self.number, self.bind_config(t))
        self.f_next ^= 1
        self.last_assigned = self.number
        self.frame = frame
        return frame

    def _reject(self, frame, t, burn):
        frame.rejected = True
        self.f_next = frame.f
        self.rejection_flush[t + 1] = frame
        if burn:
            self.number = (self.number + 1) & NUMBER_MASK
            self._credit_pulse()

    def _add_event(self, event):
        self.events.append(event)
        self.last_eoe = event.cycle

    def _find_clusters(self, frame, t, hits, last):
        base = 16 * frame.k
        for lane in range(LANES):
            word = hits.lanes[lane] if (hits.valid >> lane) & 1 else 0
            start = frame.run_start[lane]
            if word == 0 and start is None:
                continue
            for i in range(16):
                if (word >> i) & 1:
                    if start is None:
                        start = base + i
                elif start is not None:
                    self._cluster(frame, lane, start, base + i - 1, t)
                    start = None
            if last and start is not None:
                self._cluster(frame, lane, start, STRIPS - 1, t)
                start = None
            frame.run_start[lane] = start

    def _cluster(self, frame, lane, first, last, t):
        if frame.kept[lane] == CLUSTERS_KEPT:
            frame.truncated = True
            return
        frame.kept[lane] += 1
        self.pending_push.setdefault(t + 2, []).append((lane, frame, (first + last) // 2))

    # Refresh credits and trigger words

    def _refresh_credits(self, t):
        for event in self.events:
            if event.kind == Event.ACCEPTED and not event.aborted and t - event.cycle == REFRESH_CREDIT:
                self._credit_pulse()

    def _credit_pulse(self):
        # None is kept while the banks are held.
        if not self.hold:
            self.credits_owed += 1

    def _deliver_credit(self):
        # One credit a cycle reaches the banks, usable from the next cycle. The
        # second of two owed in one cycle follows a cycle later, when event
        # control has no other credit due.
        if self.credit_carried and self.credits_owed > 1:
            raise AssertionError("a refresh credit meets the one carried in cycle %d" % self.t)
        self.credit_carried = self.credits_owed > 1
        if not self.credits_owed:
            return
        self.credits_owed -= 1
        for view in range(VIEWS):
            for bank in range(BANKS):
                self._add_credit(view, bank)

    def _add_credit(self, view, bank):
        if self.credits[view][bank] == CREDIT_MAX:
            raise AssertionError("refresh credit lost in bank %d of view %d in cycle %d" % (bank, view, self.t))
        self.credits[view][bank] += 1
        if self.credits[view][bank] > self.stats["max_credit"]:
            self.stats["max_credit"] = self.credits[view][bank]

    def _refresh_urgent(self, view, bank):
        return self.credits[view][bank] >= REFRESH_URGENT

    def hold_banks(self):
        self.hold = True
        self.credits = [[0] * BANKS for view in range(VIEWS)]
        self.credits_owed = 0
        self.credit_carried = False

    def _load_triggers(self, t):
        while self.events and t - self.events[0].cycle == TRIGGER_LOAD:
            event = self.events.pop(0)
            self._finish(event)
            self.outputs.append((event.cycle + LATENCY, event.word))
            self.finished.append(event)

    def _finish(self, event):
        if event.error:
            event.word = trigger_word(event.bx, error=True)
            self.count(FRAME_ERRORS)
        elif event.kind == Event.EMPTY:
            event.word = trigger_word(event.bx)
        else:
            frame = event.frame
            config = frame.config
            u_roads, u_overflow = find_roads(event.masks[0], config.threshold(0), self.road_depth)
            v_roads, v_overflow = find_roads(event.masks[1], config.threshold(1), self.road_depth)
            pair_count, pairs, pruned = pair_roads(u_roads, v_roads, config)
            event.roads = (u_roads, v_roads)
            event.pruned = pruned
            overflow = u_overflow or v_overflow
            event.word = trigger_word(
                event.bx, overflow=overflow, dropped=frame.dropped, truncated=frame.truncated,
                u_count=len(u_roads), v_count=len(v_roads), pair_count=pair_count, pairs=pairs)
            if frame.truncated:
                self.count(TRUNCATED)
            if frame.dropped:
                self.count(DROPPED)
            if overflow:
                self.count(OVERFLOW)
        self.count(TRIGGERS)

    # BIST mode

    def abort(self):
        """bist_en rises: input is ignored, every entry in flight is removed and
        every event still waiting for its trigger word carries the error flag."""
        self.ready = False
        self.hold_banks()
        for event in self.events:
            event.error = True
            event.aborted = True
        self.frame = None
        self.pending_push = {}
        self.cluster_queues = [deque() for lane in range(LANES)]
        self.crossbar = {}
        self.bank_queues = [[[deque() for plane in range(PLANES)] for bank in range(BANKS)]
                            for view in range(VIEWS)]
        self.rejection_flush = {}


# Whole test cases

class Result:
    def __init__(self):
        self.words = []
        self.reads = {}
        self.events = []
        self.window_frames = []
        self.stats = None
        self.stream_cycles = 0


class Model:
    """Plays a list of stimulus operations against the core and the APB registers.

    The cycle at which a configuration change reaches the core is not known to
    the model. Every frame that starts within CONFIG_WINDOW stream cycles of a
    configuration access can bind any set from the last settled one to the newest
    one issued. `choices` maps such a frame's start cycle to the index of the set
    it binds; by default it binds the newest.
    """

    def __init__(self, qdepth=QDEPTH, road_depth=ROAD_DEPTH, choices=None, log_slots=False):
        self.choices = choices or {}
        self.apb = ApbRegisters()
        self.core = Core(qdepth, road_depth, self._bind_config, log_slots)
        self.core.ready = True
        self.core.hold = False
        self.sets = [self.apb.config()]
        self.group = None
        self.groups = 0
        self.result = Result()
        self.bist_en = 0
        self.bist_ran = False
        self.bist_failed = False
        self.snapshot = None
        self.uncertain = set()
        self.reset_release = None
        self.init_start = None
        self.reset_seen = False
        self.abort_at = None
        self.abort_frame_open = False
        self.last_config_access = None

    # Configuration binding

    def _config_access(self):
        t = self.core.t
        self.sets.append(self.apb.config())
        self.last_config_access = t
        if self.group is not None and t < self.group["last"] + CONFIG_WINDOW:
            self.group["ops"].append(t)
            self.group["last"] = t
        else:
            self.group = {"id": self.groups, "base": len(self.sets) - 2, "ops": [t], "last": t}
            self.groups += 1

    def _settle_config(self):
        self.group = None
        self.last_config_access = None

    def _bind_config(self, t):
        group = self.group
        if group is None or t >= group["last"] + CONFIG_WINDOW:
            return self.sets[-1]
        low = group["base"] + sum(1 for op in group["ops"] if op + CONFIG_WINDOW <= t)
        high = group["base"] + len(group["ops"])
        self.result.window_frames.append((group["id"], t, low, high))
        index = self.choices.get(t, high)
        if not low <= index <= high:
            raise CaseError("set index %d out of range at cycle %d" % (index, t))
        return self.sets[index]

    # Checks on operations whose duration or timing is not known

    def _require_idle(self, what):
        core = self.core
        if core.ready and core.last_eoe is not None and core.t - core.last_eoe < IDLE_BEFORE_BLOCKING:
            raise CaseError("%s at cycle %d, only %d cycles after a hit_eoe"
                            % (what, core.t, core.t - core.last_eoe))
        if not core.quiescent():
            raise CaseError("%s at cycle %d while the block is busy" % (what, core.t))

    def _check_hits(self, hits):
        core = self.core
        t = core.t
        active = hits.valid or hits.eoe
        if not core.ready and active:
            if self.reset_release is not None and t - self.reset_release < RESET_RELEASE_UNCERTAINTY:
                self.uncertain.add(IGNORED)
            if self.init_start is not None and t - self.init_start >= SURELY_INITIALIZING:
                raise CaseError("hits at cycle %d may find the block ready again" % t)
        if self.abort_at is not None and t - self.abort_at < RESET_RELEASE_UNCERTAINTY:
            if hits.eoe or (hits.valid and not self.abort_frame_open):
                raise CaseError("hits at cycle %d too close to bist_en rising" % t)
            if active:
                self.uncertain.add(IGNORED)

    def _check_trigger_edge(self, what):
        t = self.core.t
        for event in self.core.events:
            if event.cycle + TRIGGER_LOAD < t + RESET_RELEASE_UNCERTAINTY:
                raise CaseError("%s at cycle %d: trigger word of cycle %d may or may not leave"
                                % (what, t, event.cycle))
        for time, word in self.core.outputs[-4:]:
            if time > t - RESET_RELEASE_UNCERTAINTY:
                raise CaseError("%s at cycle %d: trigger word at %d too close" % (what, t, time))

    # APB reads

    def _read(self, addr):
        core_busy = not self.core.ready and self.bist_en == 0
        if addr == ADDR_ID:
            return ID_VALUE, False
        if self.apb.is_config(addr):
            return self.apb.read_config(addr), False
        if addr == ADDR_STATUS:
            pending = (self.last_config_access is not None
                       and self.core.t - self.last_config_access < CONFIG_WINDOW)
            if core_busy or self.bist_en or self.bist_ran or pending:
                raise CaseError("STATUS read while it is not settled")
            return 1, False
        if addr in (ADDR_BIST_FAIL, ADDR_SNAP) or ADDR_COUNT <= addr < ADDR_COUNT + 32:
            if core_busy:
                # The APB side learns of a core reset or initialization through
                # a synchronizer, so only a long enough core reset is certain.
                if self.reset_seen and self.core.t - self.init_start < SURELY_INITIALIZING:
                    return 0, True
                raise CaseError("core-state read at cycle %d may or may not find the core busy" % self.core.t)
            if addr == ADDR_SNAP:
                raise CaseError("read of the write-only SNAP register")
            if addr == ADDR_BIST_FAIL:
                if self.bist_failed:
                    raise CaseError("the fail bits of a failing BIST depend on the run's faulty banks")
                return 0, False
            index = (addr - ADDR_COUNT) // 4
            if self.snapshot is None:
                raise CaseError("COUNT read without a snapshot since the last reset")
            if index in self.snapshot[1]:
                raise CaseError("COUNT_%d is uncertain in this snapshot" % index)
            return self.snapshot[0][index], False
        return 0, True

    # The case

    def run(self, ops):
        core = self.core
        result = self.result
        for index, op in enumerate(ops):
            if isinstance(op, Hits):
                self._check_hits(op)
                core.step(op)
                result.stream_cycles += 1
            elif isinstance(op, ApbWrite):
                addr = op.addr & 0xFFC
                if addr == ADDR_SNAP:
                    raise CaseError("snapshots are taken with the snapshot operation")
                if self.apb.is_config(addr):
                    self.apb.write(addr, op.data)
                    self._config_access()
            elif isinstance(op, ApbRead):
                data, error = self._read(op.addr & 0xFFC)
                if data is not None and self.core.ready:
                    self._require_idle("APB read")
                result.reads[index] = (data, error)
            elif isinstance(op, Wait):
                self._require_idle("wait")
                if self.bist_en:
                    raise CaseError("wait for readiness with bist_en high")
                self._settle_config()

                # The banks stay held for four cycles after their initialization,
                # which readiness may not wait for. A credit lost there changes
                # no trigger word.
                core.ready = True
                core.hold = False
                self.reset_release = None
                self.init_start = None
                self.reset_seen = False
                for cycle in range(op.cycles):
                    core.step(None)
            elif isinstance(op, Snapshot):
                if not core.ready:
                    raise CaseError("snapshot while the core is not ready")
                self._require_idle("snapshot")
                self.snapshot = (list(core.counters), set(self.uncertain))
            elif isinstance(op, CoreReset):
                self._check_trigger_edge("core reset")
                core.reset()
                core.initialize_banks()
                self._settle_config()
                self.snapshot = None
                self.uncertain = set()
                self.reset_release = core.t
                self.init_start = core.t
                self.reset_seen = op.cycles >= SURELY_SEEN_RESET
                self.abort_at = None
            elif isinstance(op, ApbReset):
                self.apb.reset()
                self.snapshot = None
                self._config_access()
            elif isinstance(op, Bist):
                self._require_idle("BIST")
                self.bist_failed = bool(op.fail)
                core.ready = False
                core.hold_banks()
                core.initialize_banks()
                self.bist_ran = True
                self.init_start = core.t
            elif isinstance(op, BistEnable):
                if op.value and not self.bist_en:
                    self._check_trigger_edge("bist_en rising")
                    self.abort_at = core.t
                    self.abort_frame_open = core.frame is not None
                    core.abort()

                    # bist_en takes effect within a few cycles, so a cluster
                    # projected out of range just then may or may not count
                    self.uncertain.add(RANGE)
                elif not op.value and self.bist_en:
                    if core.t - self.abort_at < IDLE_BEFORE_BLOCKING:
                        raise CaseError("bist_en falls too soon after it rose")
                    core.initialize_banks()
                    self.init_start = core.t
                self.bist_en = op.value
            elif isinstance(op, End):
                break
        result.words = [word for time, word in core.outputs]
        result.events = core.finished
        result.stats = core.stats
        return result


def monotone_choices(frames):
    """Every way the frames of one window can bind sets, oldest first."""
    def extend(position, floor):
        if position == len(frames):
            yield []
            return
        t, low, high = frames[position]
        for index in range(max(low, floor), high + 1):
            for rest in extend(position + 1, index):
                yield [index] + rest
    yield from extend(0, 0)


def expect(ops, qdepth=QDEPTH, road_depth=ROAD_DEPTH):
    """Run a case under every configuration timing and merge the answers.

    Returns (words, reads, nominal result). Each word is (A, B) with A the
    answer when the frame binds the older set. A case in which an event has
    more than two answers, or a register read has more than one, is refused.
    """
    nominal = Model(qdepth, road_depth).run(ops)
    windows = {}
    for group, t, low, high in nominal.window_frames:
        if low != high:
            windows.setdefault(group, []).append((t, low, high))

    # Windows must be far enough apart for their choices to be independent
    spans = sorted((frames[0][0], frames[-1][0]) for frames in windows.values())
    for (first, last), (next_first, next_last) in zip(spans, spans[1:]):
        if next_first - last < 4 * FRAME_WORDS:
            raise CaseError("configuration windows at %d and %d are too close" % (last, next_first))

    runs = [nominal]
    for group, frames in windows.items():
        for assignment in monotone_choices(frames):
            choices = {t: index for (t, low, high), index in zip(frames, assignment)}
            runs.append(Model(qdepth, road_depth, choices).run(ops))
    oldest = {t: low for frames in windows.values() for t, low, high in frames}
    old = Model(qdepth, road_depth, oldest).run(ops)
    runs.append(old)

    words = []
    for position, old_word in enumerate(old.words):
        answers = {run.words[position] for run in runs}
        if len(answers) > 2:
            raise CaseError("trigger word %d has %d answers" % (position, len(answers)))
        answers.discard(old_word)
        words.append((old_word, answers.pop() if answers else old_word))
    for run in runs:
        if run.reads != nominal.reads:
            raise CaseError("a register read depends on configuration timing")
    return words, nominal.reads, nominal
