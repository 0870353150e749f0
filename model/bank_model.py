#!/usr/bin/env python3
# Bank and drain cycle model

import argparse
import random
import sys
from collections import deque

BANKS = 4
WAYS = 4
BUFFER_ENTRIES = 32
COMMIT_BUNDLES = 16
WARMUP_CYCLES = 200
MEASURED_CYCLES = 20000
GOAL = 1.9


class Entry:
    __slots__ = ("bank", "way", "taken", "committed", "read_cycle")

    def __init__(self, bank, way, taken):
        self.bank = bank
        self.way = way
        self.taken = taken
        self.committed = False
        self.read_cycle = None


def bank_pair(rng, index, placement):
    if placement == "rotation":
        return index % BANKS, (index + 1) % BANKS
    return tuple(rng.sample(range(BANKS), 2))


def workload(rng, index, placement):
    # Two accesses on different banks, a store in every second bundle
    banks = bank_pair(rng, index, placement)
    kinds = ["load", "load"]
    if index % 2 == 1:
        kinds[rng.randrange(2)] = "store"
    return list(zip(kinds, banks))


def store_every_bundle(rng, index, placement):
    # One load and one store on different banks
    banks = bank_pair(rng, index, placement)
    kinds = ["load", "store"] if rng.randrange(2) else ["store", "load"]
    return list(zip(kinds, banks))


STREAMS = {"workload": workload, "store_every_bundle": store_every_bundle}


class Model:
    def __init__(self, stream, in_flight, urgency_bound, write_gap, seed,
                 placement, claim):
        self.stream = stream
        self.claim = claim
        self.in_flight_limit = in_flight
        self.urgency_bound = urgency_bound
        self.write_gap = write_gap
        self.placement = placement
        self.rng = random.Random(seed)
        self.buffer = deque()
        self.in_flight = 0
        self.load_reads = {}
        self.offered = None
        self.bundle_index = 0
        self.region_bundles = 0
        self.commit_cycle = None
        self.pair_stall = False
        self.urgent_stall = False
        self.read_wait = 0
        self.write_wait = 0
        self.stores_taken = 0
        self.stores_drained = 0
        self.counts = {"accesses": 0, "bundles": 0, "stall_pair": 0,
                       "stall_urgent": 0, "stall_full": 0, "drain_writes": 0,
                       "occupancy_sum": 0, "occupancy_max": 0}

    def run(self, cycles, warmup):
        for cycle in range(cycles):
            self.step(cycle, cycle >= warmup)
        self.check()
        return self.counts

    def step(self, cycle, measured):
        counts = self.counts

        # Sample the stall sources
        full = len(self.buffer) == BUFFER_ENTRIES
        stall = self.pair_stall or self.urgent_stall or full
        urgent_now = self.urgent_stall
        if measured:
            counts["stall_pair"] += self.pair_stall
            counts["stall_urgent"] += self.urgent_stall and not self.pair_stall
            counts["stall_full"] += full and not (self.pair_stall
                                                   or self.urgent_stall)
            counts["occupancy_sum"] += len(self.buffer)
            counts["occupancy_max"] = max(counts["occupancy_max"],
                                          len(self.buffer))
        self.pair_stall = False

        # Claim every way of a bank for the loads of earlier bundles
        busy = set()
        for bank in self.load_reads.pop(cycle, ()):
            if (bank, 0) in busy:
                raise AssertionError(f"cycle {cycle}: two loads on bank {bank}")
            busy.update((bank, way) for way in range(WAYS))

        # Take the offered bundle
        if not stall:
            self.take(cycle, measured)

        # Drain in buffer order on the macros left free
        self.drain(cycle, busy, measured)

        # Raise an urgent stall one cycle ahead of the bank use.
        # Skip the cycle after an urgent stall, whose free banks are still to come.
        waited = max(self.read_wait, self.write_wait)
        self.urgent_stall = waited >= self.urgency_bound and not urgent_now

        # Open the gate on stores taken before the commit cycle
        if self.commit_cycle == cycle:
            for entry in self.buffer:
                if entry.taken < cycle:
                    entry.committed = True
            self.commit_cycle = None

    def take(self, cycle, measured):
        if self.offered is None:
            self.offered = self.stream(self.rng, self.bundle_index,
                                       self.placement)
            self.bundle_index += 1
        bundle, self.offered = self.offered, None

        load_banks = [bank for kind, bank in bundle if kind == "load"]
        if len(load_banks) == 2 and load_banks[0] == load_banks[1]:
            self.load_reads.setdefault(cycle + 1, []).append(load_banks[0])
            self.load_reads.setdefault(cycle + 2, []).append(load_banks[1])
            self.pair_stall = True
        else:
            self.load_reads.setdefault(cycle + 1, []).extend(load_banks)

        for kind, bank in bundle:
            if kind == "store":
                self.buffer.append(Entry(bank, self.rng.randrange(WAYS), cycle))
                self.stores_taken += 1

        self.region_bundles += 1
        if self.region_bundles == COMMIT_BUNDLES:
            self.region_bundles = 0
            self.commit_cycle = cycle + 1

        if measured:
            self.counts["accesses"] += len(bundle)
            self.counts["bundles"] += 1

    def macro(self, entry):
        # Claim one macro, or the whole bank for a bank-wide arbiter
        return (entry.bank, entry.way if self.claim == "macro" else 0)

    def drain(self, cycle, busy, measured):
        # Write back the oldest entry once its merged row is ready
        head = self.buffer[0] if self.buffer else None
        if head is not None and head.read_cycle is not None \
                and cycle >= head.read_cycle + self.write_gap:
            if self.macro(head) in busy:
                self.write_wait += 1
            else:
                busy.add(self.macro(head))
                self.buffer.popleft()
                self.in_flight -= 1
                self.stores_drained += 1
                self.write_wait = 0
                if measured:
                    self.counts["drain_writes"] += 1
        else:
            self.write_wait = 0

        # Read the next committed entry into a free slot
        ready = (self.in_flight < self.in_flight_limit
                 and self.in_flight < len(self.buffer)
                 and self.buffer[self.in_flight].committed)
        if not ready:
            self.read_wait = 0
            return
        entry = self.buffer[self.in_flight]
        if self.macro(entry) in busy:
            self.read_wait += 1
            return
        busy.add(self.macro(entry))
        entry.read_cycle = cycle
        self.in_flight += 1
        self.read_wait = 0

    def check(self):
        # Account for every store and every in-flight entry
        if self.stores_taken != self.stores_drained + len(self.buffer):
            raise AssertionError("store count does not balance")
        reading = sum(entry.read_cycle is not None for entry in self.buffer)
        if reading != self.in_flight or self.in_flight > self.in_flight_limit:
            raise AssertionError("in-flight count does not balance")


def measure(name, in_flight, args):
    model = Model(STREAMS[name], in_flight, args.urgency_bound, args.write_gap,
                  args.seed, args.banks, args.claim)
    counts = model.run(WARMUP_CYCLES + args.cycles, WARMUP_CYCLES)
    return counts["accesses"] / args.cycles, counts


def parse_arguments():
    parser = argparse.ArgumentParser(description="mou bank and drain model")
    parser.add_argument("--in-flight", type=int, nargs="+", default=[1, 2, 4],
                        help="drain entries in flight to sweep")
    parser.add_argument("--design-in-flight", type=int, default=4,
                        help="entries in flight held to the goal")
    parser.add_argument("--urgency-bound", type=int, default=16,
                        help="cycles a drain step waits before it is urgent")
    parser.add_argument("--write-gap", type=int, default=2,
                        help="cycles from a drain read to its earliest write")
    parser.add_argument("--banks", choices=["random", "rotation"],
                        default="random", help="bank placement of a bundle")
    parser.add_argument("--claim", choices=["macro", "bank"], default="macro",
                        help="what a drain read or write holds for a cycle")
    parser.add_argument("--cycles", type=int, default=MEASURED_CYCLES)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.design_in_flight not in args.in_flight:
        args.in_flight.append(args.design_in_flight)
    args.in_flight.sort()
    return args


def main():
    args = parse_arguments()
    print(f"model: {BANKS} banks, {BUFFER_ENTRIES}-entry buffer, commit every "
          f"{COMMIT_BUNDLES} bundles, {args.banks} bank pairs, seed {args.seed}")
    print(f"drain claim: one {args.claim} per read or write")
    print(f"urgency bound: {args.urgency_bound} cycles")
    print(f"write gap: {args.write_gap} cycles")
    print(f"window: {args.cycles} cycles after {WARMUP_CYCLES} of warm-up")

    figures = {}
    for name in STREAMS:
        for in_flight in args.in_flight:
            print(f"running {name} with {in_flight} in flight")
            figure, counts = measure(name, in_flight, args)
            figures[name, in_flight] = figure
            occupancy = counts["occupancy_sum"] / args.cycles
            print(f"  bundles {counts['bundles']}, drained "
                  f"{counts['drain_writes']} "
                  f"({counts['drain_writes'] / args.cycles:.3f} a cycle), "
                  f"stalls: pair "
                  f"{counts['stall_pair']}, urgent {counts['stall_urgent']}, "
                  f"full {counts['stall_full']}, occupancy mean "
                  f"{occupancy:.1f} max {counts['occupancy_max']}")

    for name in STREAMS:
        label = ("accesses_per_cycle" if name == "workload"
                 else f"{name}_accesses_per_cycle")
        for in_flight in args.in_flight:
            print(f"FIGURE {label} {figures[name, in_flight]:.4f} "
                  f"in_flight={in_flight}")

    # Hold the design point to the goal
    design = figures["workload", args.design_in_flight]
    if design < GOAL:
        print(f"FAIL: workload with {args.design_in_flight} in flight gives "
              f"{design:.4f} accesses per cycle, below {GOAL}")
        return 1
    print(f"PASS: workload with {args.design_in_flight} in flight gives "
          f"{design:.4f} accesses per cycle, at least {GOAL}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
