#!/usr/bin/env python3
"""Cycle model of the BVH engine: deal bus, partition pipelines, climber ring and output merger.

Every latency below counts core_clk cycles from the cycle in which an item is
in one place to the cycle in which it is in the next. Set them to the RTL's
measured figures once the RTL exists. With the values given, a level inside a
partition takes 5 cycles (C2 to C2) and a crossing level 8 + h.
"""

import argparse
import heapq
import statistics
import sys
from collections import deque
from dataclasses import dataclass, field

import bvh_reference as reference

# Input stage and deal bus
INPUT_LATENCY = 4          # beat i accepted to leaf i in the column 0 deal register (skid, beat i+1, two delta stages)
DEAL_STAGE = 1             # one deal register a column
LEAF_PORT = 1              # leaf_ port register to the loader
LEAF_READ = 1              # leaf store read for a waiting leaf

# Climb pipeline
ENTRY_TO_PARENT = 1        # C0 to C1
PARENT_TO_EXCHANGE = 1     # C1 to C2
EXCHANGE_TO_EMIT = 2       # C2 to C4 through C3
EMIT_TO_ENTRY = 1          # C4 back to C0

# Climber ring
RING_OUT = 1               # C1 to the ring_out register
STOP_ENTRY = 0             # ring_out register to the injection buffer, which a packet passes straight through when it is empty
HOP = 1                    # registers between neighbouring stops
RING_IN = 1                # stop to the ring_in register, which C0 takes in the same cycle
CREDIT_RETURN = 1          # a freed entry is seen by its sender this many cycles later

# Output merger
NODE_PORT = 1              # node FIFO head to the merge stop's input buffer
MERGE_STAGE = 1            # one merge stop to the next
OUTPUT_STAGE = 1           # east column stop to the m_axis register

# Depths
NODE_FIFO_DEPTH = 8
RING_FIFO_DEPTH = 4
RING_IN_DEPTH = 4
STOP_INJECT_DEPTH = 2
NODE_CREDITS = 4
WEST_DEPTH = 2
RECIRCULATION_DEPTH = 5

SEGMENTS = 8
COLUMNS = 4
CYCLE_BOUND = 3000
REQUIRED_MARGIN = 150
RANDOM_SEEDS = range(1, 11)


def column_of(segment):
    return segment if segment < COLUMNS else SEGMENTS - 1 - segment


class Line:
    """Items in order, each usable from its ready cycle on."""

    def __init__(self):
        self.items = deque()

    def push(self, ready, item):
        self.items.append((ready, item))

    def head(self, cycle):
        if self.items and self.items[0][0] <= cycle:
            return self.items[0][1]
        return None

    def pop(self):
        return self.items.popleft()[1]

    def __len__(self):
        return len(self.items)


class Credits:
    def __init__(self, count):
        self.count = count
        self.returns = deque()

    def update(self, cycle):
        while self.returns and self.returns[0] <= cycle:
            self.returns.popleft()
            self.count += 1

    def take(self):
        assert self.count > 0
        self.count -= 1

    def give(self, cycle):
        self.returns.append(cycle + CREDIT_RETURN)


@dataclass
class Climber:
    reference: int
    low: int
    high: int


@dataclass
class Packet:
    parent: int
    side: str
    climber: Climber
    destination: int
    direction: int = 0


@dataclass
class Partition:
    segment: int
    node_free: int = NODE_FIFO_DEPTH
    ring_free: int = RING_FIFO_DEPTH
    waiting: list = field(default_factory=list)
    launcher: Line = field(default_factory=Line)
    recirculation: Line = field(default_factory=Line)
    ring_in: Line = field(default_factory=Line)
    to_parent: Line = field(default_factory=Line)
    to_exchange: Line = field(default_factory=Line)
    to_emit: Line = field(default_factory=Line)
    ring_fifo: deque = field(default_factory=deque)
    ring_out: Line = field(default_factory=Line)
    node_fifo: deque = field(default_factory=deque)
    slots: dict = field(default_factory=dict)


class Engine:
    def __init__(self, keys, leaves, directions):
        self.count = len(keys)
        self.leaves = leaves
        self.directions = directions
        self.edge = reference.deltas(keys)
        self.partitions = [Partition(s) for s in range(SEGMENTS)]
        self.arrivals = {}
        for index in range(self.count):
            segment = index // leaves
            cycle = index + INPUT_LATENCY + DEAL_STAGE * (column_of(segment) + 1) + LEAF_PORT
            self.arrivals[(segment, cycle)] = index

        # Ring positions, HOP registers a stop, per direction
        self.ring = [[None] * (SEGMENTS * HOP) for _ in range(directions)]
        self.inject = [[Line() for _ in range(SEGMENTS)] for _ in range(directions)]
        self.inject_credits = [[Credits(STOP_INJECT_DEPTH) for _ in range(SEGMENTS)] for _ in range(directions)]
        self.ring_in_credits = [Credits(RING_IN_DEPTH) for _ in range(SEGMENTS)]

        # Merge stops: inputs north, south, west
        self.merge_inputs = [[Line(), Line(), Line()] for _ in range(COLUMNS)]
        self.merge_credits = [[Credits(NODE_CREDITS), Credits(NODE_CREDITS), Credits(WEST_DEPTH)]
                              for _ in range(COLUMNS)]
        self.merge_schedule = [[0, 1] + [2] * (2 * c) for c in range(COLUMNS)]
        self.merge_pointer = [0] * COLUMNS
        self.output = Line()

        self.nodes = {}
        self.accepted = 0
        self.last_accept = None
        self.root_cycle = None
        self.ring_peak = 0
        self.refusals = 0

    # Parent and route

    def parent(self, climber):
        return reference.parent_of(climber.low, climber.high, self.edge)

    def route(self, source, destination):
        hops_down = (source - destination) % SEGMENTS
        if self.directions == 1 or hops_down <= SEGMENTS - hops_down:
            return 0
        return 1

    def stop_after(self, position, direction):
        step = -1 if direction == 0 else 1
        return (position + step) % (SEGMENTS * HOP)

    # One partition, one cycle

    def entry(self, part, cycle):
        candidates = []
        recirculating = part.recirculation.head(cycle)
        if recirculating is not None:
            candidates.append(("recirculation", recirculating))
        arriving = part.ring_in.head(cycle)
        if arriving is not None:
            candidates.append(("ring", arriving))
        leaf = self.arrivals.get((part.segment, cycle))
        if leaf is not None:
            candidates.append(("leaf", Climber(reference.LEAF_FLAG | leaf, leaf, leaf)))
        waiting = part.launcher.head(cycle)
        if waiting is not None:
            candidates.append(("waiting", waiting))

        chosen = None
        for source, item in candidates:
            needs_ring = source != "ring"
            if part.node_free > 0 and (part.ring_free > 0 or not needs_ring):
                chosen = source
                part.node_free -= 1
                if needs_ring:
                    part.ring_free -= 1
                part.to_parent.push(cycle + ENTRY_TO_PARENT, item)
                break

        if chosen == "recirculation":
            part.recirculation.pop()
        elif chosen == "ring":
            part.ring_in.pop()
            self.ring_in_credits[part.segment].give(cycle)
        elif chosen == "waiting":
            part.launcher.pop()
        if leaf is not None and chosen != "leaf":
            heapq.heappush(part.waiting, leaf)

        # Waiting leaves are read back only in cycles without an arriving leaf
        if leaf is None and not len(part.launcher) and part.waiting:
            index = heapq.heappop(part.waiting)
            part.launcher.push(cycle + LEAF_READ, Climber(reference.LEAF_FLAG | index, index, index))

    def parent_stage(self, part, cycle):
        item = part.to_parent.head(cycle)
        if item is None:
            return
        part.to_parent.pop()
        if isinstance(item, Packet):
            part.to_exchange.push(cycle + PARENT_TO_EXCHANGE, (item.parent, item.side, item.climber))
            return
        found = self.parent(item)
        assert found is not None, "a leaf climber is the root only in a batch of one"
        node, side = found
        destination = node // self.leaves
        if destination == part.segment:
            part.ring_free += 1
            part.to_exchange.push(cycle + PARENT_TO_EXCHANGE, (node, side, item))
            return
        part.node_free += 1
        packet = Packet(node, side, item, destination, self.route(part.segment, destination))
        if not len(part.ring_out) and not part.ring_fifo:
            part.ring_free += 1
            part.ring_out.push(cycle + RING_OUT, packet)
        else:
            part.ring_fifo.append(packet)

    def exchange(self, part, cycle):
        item = part.to_exchange.head(cycle)
        if item is None:
            return
        part.to_exchange.pop()
        node, side, climber = item
        assert node // self.leaves == part.segment
        parked = part.slots.pop(node, None)
        if parked is None:
            part.slots[node] = (side, climber)
            part.node_free += 1
            return
        other_side, other = parked
        assert other_side != side, f"node {node} reached twice from the {side}"
        left, right = (climber, other) if side == "left" else (other, climber)
        merged = Climber(node, left.low, right.high)
        root = self.edge[merged.low] == 0 and self.edge[merged.high + 1] == 0
        record = (node, left.reference, right.reference, root)
        part.to_emit.push(cycle + EXCHANGE_TO_EMIT, (record, merged))

    def emit(self, part, cycle):
        item = part.to_emit.head(cycle)
        if item is None:
            return
        part.to_emit.pop()
        record, merged = item
        assert record[0] not in self.nodes, f"node {record[0]} emitted twice"
        self.nodes[record[0]] = record
        part.node_fifo.append(record)
        if record[3]:
            self.root_cycle = cycle
            return
        part.recirculation.push(cycle + EMIT_TO_ENTRY, merged)
        assert len(part.recirculation) <= RECIRCULATION_DEPTH

    def ring_out_stage(self, part, cycle):
        packet = part.ring_out.head(cycle)
        if packet is not None:
            credits = self.inject_credits[packet.direction][part.segment]
            if credits.count > 0:
                credits.take()
                part.ring_out.pop()
                self.inject[packet.direction][part.segment].push(cycle + STOP_ENTRY, packet)
        if not len(part.ring_out) and part.ring_fifo:
            part.ring_free += 1
            part.ring_out.push(cycle + 1, part.ring_fifo.popleft())

    def node_port(self, part, cycle):
        if not part.node_fifo:
            return
        column = column_of(part.segment)
        side = 0 if part.segment < COLUMNS else 1
        credits = self.merge_credits[column][side]
        if credits.count > 0:
            credits.take()
            record = part.node_fifo.popleft()
            part.node_free += 1
            self.merge_inputs[column][side].push(cycle + NODE_PORT, record)

    # Top level, one cycle

    def ring_stage(self, cycle):
        for direction in range(self.directions):
            slots = self.ring[direction]
            following = [None] * len(slots)
            for position, packet in enumerate(slots):
                if position % HOP == 0:
                    stop = position // HOP
                    credits = self.ring_in_credits[stop]
                    if packet is not None and packet.destination == stop:
                        if credits.count > 0:
                            credits.take()
                            self.partitions[stop].ring_in.push(cycle + RING_IN, packet)
                            packet = None
                        else:
                            self.refusals += 1
                    waiting = self.inject[direction][stop].head(cycle)
                    if packet is None and waiting is not None:
                        packet = self.inject[direction][stop].pop()
                        self.inject_credits[direction][stop].give(cycle)
                following[self.stop_after(position, direction)] = packet
            self.ring[direction] = following

    def merge_stage(self, cycle):
        for column in range(COLUMNS):
            if column + 1 < COLUMNS:
                downstream = self.merge_credits[column + 1][2]
                if downstream.count == 0:
                    continue
            schedule = self.merge_schedule[column]
            pointer = self.merge_pointer[column]
            for step in range(len(schedule)):
                slot = (pointer + step) % len(schedule)
                source = schedule[slot]
                if self.merge_inputs[column][source].head(cycle) is None:
                    continue
                record = self.merge_inputs[column][source].pop()
                self.merge_credits[column][source].give(cycle)
                if column + 1 < COLUMNS:
                    downstream.take()
                    self.merge_inputs[column + 1][2].push(cycle + MERGE_STAGE, record)
                else:
                    self.output.push(cycle + OUTPUT_STAGE, record)
                self.merge_pointer[column] = (slot + 1) % len(schedule)
                break

    def accept(self, cycle):
        # m_axis_tready is held high, so the m_axis register drains every cycle
        if self.output.head(cycle) is not None:
            self.output.pop()
            self.accepted += 1
            self.last_accept = cycle

    def ring_load(self):
        load = sum(len(p.ring_fifo) + len(p.ring_out) + len(p.ring_in) for p in self.partitions)
        load += sum(len(line) for lines in self.inject for line in lines)
        load += sum(packet is not None for slots in self.ring for packet in slots)
        load += sum(isinstance(item, Packet) for p in self.partitions for _, item in p.to_parent.items)
        return load

    def run(self, limit=20000):
        expected = max(self.count - 1, 1)
        for cycle in range(limit):
            for credits in self.ring_in_credits:
                credits.update(cycle)
            for lines in self.inject_credits:
                for credits in lines:
                    credits.update(cycle)
            for lines in self.merge_credits:
                for credits in lines:
                    credits.update(cycle)

            self.accept(cycle)
            if self.accepted == expected:
                return cycle + 1
            self.merge_stage(cycle)
            for part in self.partitions:
                self.emit(part, cycle)
                self.exchange(part, cycle)
                self.parent_stage(part, cycle)
                self.entry(part, cycle)
                self.ring_out_stage(part, cycle)
                self.node_port(part, cycle)

            # After ring_out, so that a packet can take a free slot in its first cycle
            self.ring_stage(cycle)
            self.ring_peak = max(self.ring_peak, self.ring_load())
        raise RuntimeError(f"batch not finished after {limit} cycles ({self.accepted} of {expected} beats)")


@dataclass
class Result:
    cycles: int
    root: int
    ring_peak: int
    refusals: int


def simulate(keys, leaves, directions):
    if len(keys) < 2:
        raise ValueError("the cycle model needs at least two leaves")
    engine = Engine(keys, leaves, directions)
    cycles = engine.run()
    boxes = [(0,) * 6] * len(keys)
    expected = {p: (n.index, n.left, n.right, n.root) for p, n in reference.build(keys, boxes).items()}
    if engine.nodes != expected:
        raise AssertionError("the cycle model's node set differs from the reference model's")
    assert all(not p.slots for p in engine.partitions), "slots left parked"
    # A climber crossing boundary B holds leaf B, so there is at most one a boundary
    assert engine.ring_peak <= SEGMENTS - 1, "more climbers on the ring than boundaries"
    return Result(cycles, engine.root_cycle, engine.ring_peak, engine.refusals)


# Report

def bound_for(leaves):
    return CYCLE_BOUND * leaves // reference.LEAVES


def line(leaves, workload, directions, cycles, extra):
    bound = bound_for(leaves)
    return (f"{leaves:>6} {workload:<24} {directions:>5} {cycles:>7} {bound:>6} "
            f"{bound - cycles:>7}  {extra}")


def report(leaf_sizes, direction_sets, seeds):
    print(f"{'L':>6} {'workload':<24} {'rings':>5} {'cycles':>7} {'bound':>6} {'margin':>7}  notes")
    worst_margin = {}
    for leaves in leaf_sizes:
        count = SEGMENTS * leaves
        for directions in direction_sets:
            runs = [simulate(reference.random_sorted_keys(count, seed), leaves, directions) for seed in seeds]
            cycles = [r.cycles for r in runs]
            worst = max(cycles)
            print(line(leaves, f"random mean of {len(runs)}", directions, round(statistics.mean(cycles)),
                       f"seeds {seeds[0]}..{seeds[-1]}"))
            print(line(leaves, "random worst", directions, worst,
                       f"seed {seeds[cycles.index(worst)]}, root at {runs[cycles.index(worst)].root}, "
                       f"ring peak {max(r.ring_peak for r in runs)}, "
                       f"refused {sum(r.refusals for r in runs)}"))
            chain = simulate(reference.deep_chain_keys(leaves), leaves, directions)
            print(line(leaves, "deepest crossing chain", directions, chain.cycles,
                       f"root at {chain.root}, ring peak {chain.ring_peak}, "
                       f"refused {chain.refusals}"))
            worst_margin[(leaves, directions)] = bound_for(leaves) - max(worst, chain.cycles)
    return worst_margin


def parse_seeds(text):
    if "-" in text:
        first, last = text.split("-")
        return list(range(int(first), int(last) + 1))
    return [int(s) for s in text.split(",")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--leaves", default="256", help="segment sizes, comma separated")
    parser.add_argument("--rings", default="1,2", help="ring direction counts, comma separated")
    parser.add_argument("--seeds", default=f"{RANDOM_SEEDS[0]}-{RANDOM_SEEDS[-1]}")
    parser.add_argument("--case", help="run one case file (segment size 256) instead")
    parser.add_argument("--require", action="store_true",
                        help=f"fail unless every run keeps {REQUIRED_MARGIN} cycles of margin")
    arguments = parser.parse_args()

    directions = [int(d) for d in arguments.rings.split(",")]
    if arguments.case:
        keys, _ = reference.read_case(arguments.case)
        for count in directions:
            result = simulate(keys, reference.LEAVES, count)
            print(line(reference.LEAVES, arguments.case.split("/")[-1], count, result.cycles,
                       f"root at {result.root}"))
        return 0

    leaf_sizes = [int(x) for x in arguments.leaves.split(",")]
    margins = report(leaf_sizes, directions, parse_seeds(arguments.seeds))
    if arguments.require:
        margin = min(margins.values())
        verdict = "PASS" if margin >= REQUIRED_MARGIN else "FAIL"
        print(f"{verdict}: smallest margin {margin} cycles, {REQUIRED_MARGIN} required")
        return 0 if verdict == "PASS" else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
