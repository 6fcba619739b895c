"""Queue occupancy, bank queue depth and port slots under back-to-back events, from the reference model."""

import argparse
import multiprocessing
import random
import sys

import gen_cases
import olenek_model as model
from gen_cases import Planes, add_track, lane_of, late_updates, peak_event, random_tracks
from olenek_model import CLUSTERS_KEPT, FRAME_WORDS, LANES, PLANES, Hits, Model

OFFSETS = (0,) * LANES
LARGE_DEPTH = 64


def frame_ops(planes, bx):
    return [Hits(k == FRAME_WORDS - 1, bx, (1 << LANES) - 1,
                 tuple(planes.word(lane, k) for lane in range(LANES)))
            for k in range(FRAME_WORDS)]


def stream(events):
    ops = []
    for index, planes in enumerate(events):
        ops += frame_ops(planes, index & 0xFFF)
    return ops + [Hits()] * 120


# Workloads, every event 32 cycles after the previous one

def peak(rng, count):
    return [peak_event(rng, OFFSETS, random_tracks(rng, rng.randrange(5), 8, 504),
                       random_tracks(rng, rng.randrange(5), 8, 504))
            for index in range(count)]


def same_bins(rng, count):
    events = []
    for index in range(count):
        planes = Planes()
        for view in range(2):
            for b in random_tracks(rng, CLUSTERS_KEPT, 1, 511, spacing=4):
                add_track(planes, view, b, OFFSETS)
        events.append(planes)
    return events


def plane_in_one_bank(rng, count, together):
    """All eight clusters of a plane in one bank; `together` puts every plane of a view on the same bins."""
    events = []
    for index in range(count):
        planes = Planes()
        for view in range(2):
            bank = rng.randrange(8)
            words = sorted(rng.sample(range(16), CLUSTERS_KEPT))
            for plane in range(PLANES):
                if not together:
                    bank = rng.randrange(8)
                    words = sorted(rng.sample(range(16), CLUSTERS_KEPT))
                for word in words:
                    position = 1 if together else rng.randrange(4)
                    planes.add(lane_of(view, plane), 32 * word + 4 * bank + position)
        events.append(planes)
    return events


def one_bank_always(rng, count):
    """Eight clusters of every plane in bank 2 of each view, in every event."""
    planes = Planes()
    for lane in range(LANES):
        for word in (0, 1, 2, 3, 4, 5, 8, 9):
            planes.add(lane, 32 * word + 8 + 2 * (word % 2))
    return [planes] * count


def eight_tracks_496(rng, count):
    events = []
    for index in range(count):
        planes = Planes()
        for view in range(2):
            for b in range(496, 511, 2):
                add_track(planes, view, b, OFFSETS)
        events.append(planes)
    return events


def chunk_edges(rng, count):
    """Eight clusters in the last chunk of one event and in the first chunk of the next."""
    events = []
    for index in range(count):
        planes = Planes()
        base = 496 if index % 2 == 0 else 0
        for lane in range(LANES):
            for i in range(CLUSTERS_KEPT):
                planes.add(lane, base + 2 * i)
        events.append(planes)
    return events


WORKLOADS = [
    ("peak, random clusters", lambda rng, count: peak(rng, count)),
    ("all five planes on the same bins", same_bins),
    ("eight clusters of a plane in one bank", lambda rng, count: plane_in_one_bank(rng, count, False)),
    ("a view's 40 clusters in one bank", lambda rng, count: plane_in_one_bank(rng, count, True)),
    ("a view's 40 clusters in bank 2 always", one_bank_always),
    ("eight tracks at strips 496 to 510", eight_tracks_496),
    ("eight clusters at both chunk edges", chunk_edges),
    ("20 last-chunk updates in one bank", lambda rng, count: [late_updates(OFFSETS, 20)] * count),
]


def drops(stats):
    return stats["cluster_queue"] + stats["bank_queue"] + stats["deadline"]


def study_workload(job):
    """Occupancy and drops of one workload and seed, over the bank queue depths."""
    index, seed, count, depths = job
    name, build = WORKLOADS[index]
    ops = stream(build(random.Random(seed), count))
    unlimited = Model(LARGE_DEPTH).run(ops).stats
    by_depth = {depth: Model(depth).run(ops).stats for depth in depths}
    smallest = None
    if drops(unlimited) == 0:
        for depth in range(1, unlimited["max_bank_queue"] + 1):
            stats = by_depth.get(depth) or Model(depth).run(ops).stats
            if drops(stats) == 0:
                smallest = depth
                break
    return index, unlimited, by_depth, smallest


# Port slots of one bank for event E+1 of a back-to-back run

def slot_count():
    rng = random.Random(5)
    result = Model(log_slots=True)
    result.run(stream(peak(rng, 12)))
    log = result.core.slot_log

    # E+1 is event 10, whose hit_eoe word is held in cycle 351
    eoe = FRAME_WORDS * 11 - 1
    deadline = eoe + model.LAST_ISSUE
    windows = [
        ("first possible issue", eoe - (FRAME_WORDS - 1) + 6),
        ("E's deadline flush", eoe - FRAME_WORDS + model.DEADLINE_FLUSH),
        ("chunk 29 clusters eligible", eoe + 4),
        ("last word's clusters eligible", eoe + 6),
    ]
    counts = []
    for label, first in windows:
        window = log[first:deadline + 1]
        counts.append((label, first - eoe, {
            "A": sum(1 for entry in window if entry[0] == "A"),
            "B": sum(1 for entry in window if entry[0] == "B"),
            "S": sum(1 for entry in window if entry[0] == "S"),
            "R": sum(1 for entry in window if entry[1] == "R"),
        }))
    return deadline - eoe, counts


def late_probe(depth, most=24):
    """Updates lost by E+1 and by the events around it, by E+1's last-chunk updates in one bank."""
    lost = {}
    for updates in range(most + 1):
        rng = random.Random(6)
        events = peak(rng, 3) + [late_updates(OFFSETS, updates)] + peak(rng, 2)
        result = Model(depth).run(stream(events))
        own = result.events[3].frame.drops
        lost[updates] = (own, drops(result.stats) - own)
    return lost


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--events", type=int, default=400, help="events per workload and seed")
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--qdepth", type=int, default=model.QDEPTH, help="depth to report drops at")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    depths = sorted({1, 2, 3, 4, 5, 6, 7, 8, args.qdepth})
    jobs = [(index, seed, args.events, depths) for index in range(len(WORKLOADS))
            for seed in range(1, args.seeds + 1)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(study_workload, jobs)

    # Worst case over the seeds
    table = []
    for index, (name, build) in enumerate(WORKLOADS):
        runs = [result for result in results if result[0] == index]
        cluster = max(unlimited["max_cluster_queue"] for _, unlimited, _, _ in runs)
        bank = max(unlimited["max_bank_queue"] for _, unlimited, _, _ in runs)
        smallest = [result[3] for result in runs]
        smallest = None if None in smallest else max(smallest)
        lost = {depth: [sum(by_depth[depth][key] for _, _, by_depth, _ in runs)
                        for key in ("cluster_queue", "bank_queue", "deadline")] for depth in depths}
        credits = max(by_depth[args.qdepth]["max_credit"] for _, _, by_depth, _ in runs)
        ahead = sum(by_depth[args.qdepth]["refresh_ahead"] for _, _, by_depth, _ in runs)
        table.append((name, cluster, bank, smallest, lost, credits, ahead))

    print("Back-to-back events every %d cycles, %d events per workload and seed, seeds 1 to %d"
          % (FRAME_WORDS, args.events, args.seeds))
    print()
    print("%-40s %8s %8s %10s %10s %8s %8s" % ("workload", "cluster", "bank", "smallest", "drops at",
                                              "most", "refresh"))
    print("%-40s %8s %8s %10s %10s %8s %8s" % ("", "queue", "queue", "QDEPTH", "QDEPTH=%d" % args.qdepth,
                                              "credits", "ahead"))
    for name, cluster, bank, smallest, lost, credits, ahead in table:
        print("%-40s %8d %8d %10s %10d %8d %8d" % (name, cluster, bank, smallest if smallest else "none",
                                                  sum(lost[args.qdepth]), credits, ahead))
    print("(most credits waiting in a bank and refreshes taken ahead of an update, at QDEPTH=%d)" % args.qdepth)

    print()
    print("Dropped updates by bank queue depth (queue full + deadline)")
    print("%-40s " % "workload" + " ".join("%11s" % ("Q=%d" % depth) for depth in depths))
    for name, cluster, bank, smallest, lost, credits, ahead in table:
        print("%-40s " % name + " ".join(
            "%11s" % ("%d+%d" % (lost[depth][0] + lost[depth][1], lost[depth][2])) for depth in depths))

    print()
    deadline, windows = slot_count()
    print("Update slots of bank 4 of the u view for event E+1, back to back after E, counted")
    print("in E+1's cycles (hit_eoe word 0, last issue %d). A is port A with no scan, B port B" % deadline)
    print("during a scan, S a scan cycle without an update slot, R the refreshes on port A.")
    for label, first, window in windows:
        print("  from %-30s %4d: %2d slots (A %2d, B %2d), scan only %2d, refresh %d"
              % (label, first, window["A"] + window["B"], window["A"], window["B"], window["S"], window["R"]))
    lost = late_probe(args.qdepth)
    print("  N updates of E+1 in bank 4 of each view from chunks 29 and 31 (27 as well above 20),")
    print("  updates lost in both views by E+1 + by its neighbours at QDEPTH=%d:" % args.qdepth)
    print("  " + " ".join("N=%d:%d+%d" % (updates, own, others)
                          for updates, (own, others) in lost.items() if updates >= 16))

    print()
    ops = gen_cases.case_workload().ops + [model.End()]
    result = Model(args.qdepth).run(ops)
    flagged = sum(1 for event in result.events if event.frame is not None and event.frame.dropped)
    print("Testbench workload case at QDEPTH=%d: %d events, %d dropped updates, %d events flagged, "
          "most credits waiting %d, refreshes ahead of an update %d"
          % (args.qdepth, len(result.events), drops(result.stats), flagged, result.stats["max_credit"],
             result.stats["refresh_ahead"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
