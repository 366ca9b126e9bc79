#!/usr/bin/env python3
import argparse
import heapq
import sys
from dataclasses import dataclass, field

import rmu_model as model
from rmu_model import APRON_WIDTH, PIXELS, TILE_HEIGHT, TILE_WIDTH

# LATENCIES AND SIZES
LINK_LATENCY = 3          # top flop, band register, slice flop
PREPROCESS_LATENCY = 6    # gain, two smoothing stages, distance, quantizer, beat register
HISTOGRAM_LATENCY = 2
PREFIX_CYCLES = 64
HANDOVER = 2              # between engine passes
NODE_READ_LATENCY = 3     # grant to the cycle in which the lane compares
SORT_READ_LATENCY = 3
THRESHOLD_LATENCY = 4
TABLE_ENTRIES = 8         # pending-write table
INPUT_BEATS = 8           # pass-2 input buffer and dispatcher credits
FETCH_DEPTH = 4
LABEL_CREDITS = 8
FIFO_DEPTH = 16
FIFO_SYNC = 3
RECEIVE_WORDS = model.TILE_WORDS
ACC_PERIOD = 12.048 / 9.708   # in core_clk cycles
QUEUE_DEPTH = 8           # scatter write queue per sort bank


# FRONT END
def beat_ready_offsets():
    offsets = []
    for index in range(PIXELS):
        y, x = divmod(index, TILE_WIDTH)
        row = y + 3 if y < TILE_HEIGHT - 1 else y + 2
        column = min(x + 3, APRON_WIDTH - 1)
        offsets.append(row * APRON_WIDTH + column + PREPROCESS_LATENCY)
    return offsets


READY = beat_ready_offsets()


def step_banks(segmentation):
    # two steps a beat, E and S then SE and SW, and only the first in the bottom row
    position = {}
    for place, edge in enumerate(segmentation.sorted_edges):
        position[edge.edge_id] = place
    steps = [[[], []] for _ in range(PIXELS)]
    for edge in segmentation.edges:
        steps[edge.index][edge.direction // 2].append(position[edge.edge_id] & 1)
    return [pixel if pixel[1] else pixel[:1] for pixel in steps]


@dataclass
class Front:
    pass1_done: int
    prefix_done: int
    sort_done: int
    dispatch_busy: int
    buffer_free: int
    sort_writes: int


def run_front(segmentation, queue_depth):
    if queue_depth < 2:
        raise ValueError("a scatter queue must take the two edges of one step")

    # pass 1 at one apron read a cycle after the two headers
    sent = 1
    for index in range(PIXELS):
        sent = max(sent + 1, 2 + READY[index])
    pass1_done = sent + LINK_LATENCY + HISTOGRAM_LATENCY
    prefix_done = pass1_done + PREFIX_CYCLES

    # pass 2 reads stall while the dispatcher holds no credit
    steps = step_banks(segmentation)
    base = 2 + model.APRON_PIXELS
    stall = 0
    credits = INPUT_BEATS
    credit_returns = []
    arrivals = []
    next_beat = 0
    last_sent = -1
    buffer = []
    room = [queue_depth, queue_depth]
    placed = [[], []]             # cycle from which each admitted edge can be written
    beat = 0
    step = 0
    writes = 0
    last_write = 0
    cycle = base
    while beat < PIXELS or placed[0] or placed[1]:
        while credit_returns and credit_returns[0] <= cycle:
            credit_returns.pop(0)
            credits += 1

        if next_beat < PIXELS and base + READY[next_beat] + stall <= cycle and cycle > last_sent:
            if credits:
                credits -= 1
                arrivals.append(cycle + LINK_LATENCY)
                last_sent = cycle
                next_beat += 1
            else:
                stall += 1

        while arrivals and arrivals[0] <= cycle:
            buffer.append(arrivals.pop(0))

        for bank in (0, 1):
            if placed[bank] and placed[bank][0] <= cycle:
                placed[bank].pop(0)
                room[bank] += 1
                writes += 1
                last_write = cycle

        # a step goes ahead only when each bank has room for all of its edges
        if cycle >= prefix_done and buffer:
            edges = steps[beat][step]
            if min(room) >= len(edges):
                for bank in edges:
                    room[bank] -= 1
                    placed[bank].append(cycle + 2)
                step += 1
                if step == len(steps[beat]):
                    buffer.pop(0)
                    beat += 1
                    step = 0
                    credit_returns.append(cycle + 1 + LINK_LATENCY)
        cycle += 1

    return Front(pass1_done, prefix_done, last_write + 2, last_sent + 1,
                 base + READY[-1] + stall - PREPROCESS_LATENCY, writes)


# UNION-FIND ENGINE
IDLE, REQUEST, WAIT, FOUND = range(4)


@dataclass
class Job:
    order: int
    nodes: list
    edge: object = None


@dataclass
class Lane:
    state: int = IDLE
    start: int = 0
    node: int = 0
    compare_cycle: int = 0
    deep: bool = False
    compress: bool = False

    def begin(self, node):
        self.state = REQUEST
        self.start = node
        self.node = node
        self.deep = False
        self.compress = False


@dataclass
class Slot:
    job: Job = None
    lanes: list = field(default_factory=lambda: [Lane(), Lane()])


@dataclass
class TableEntry:
    dirty: bool = True
    ready: int = 0                 # cycle from which a pending threshold is known
    hold: int = 0                  # last cycle in which the entry stays visible after its write


@dataclass
class Counts:
    cycles: int = 0
    node_reads: int = 0
    node_writes: int = 0
    sort_reads: int = 0
    sort_writes: int = 0
    bank_busy: list = field(default_factory=lambda: [0, 0])


class Engine:
    def __init__(self, tile, slots, root_sharing):
        self.config = tile.config
        self.slot_count = slots
        self.root_sharing = root_sharing
        self.parent = list(range(PIXELS))
        self.rank = [0] * PIXELS
        self.size = [1] * PIXELS
        self.threshold = [model.threshold(0, 1, self.config.k)] * PIXELS
        self.lower_bound = [0] * PIXELS
        self.threshold_ready = [0] * PIXELS
        self.label = [None] * PIXELS
        self.rejected = []
        self.marked = [False] * PIXELS
        self.labels = [None] * PIXELS
        self.retire_cycle = [0] * PIXELS
        self.counts = {}

    def run_pass(self, kind, jobs, fetched=None):
        counts = Counts()
        self.counts[kind] = counts
        self.kind = kind
        self.slots = [Slot() for _ in range(self.slot_count)]
        self.table = {}
        self.broadcast = ()
        self.reject_writes = [[], []]
        fetch_queue = []
        fetch_flight = []
        next_fetch = 0
        next_job = 0
        order = []                 # occupied slots, oldest first
        retired = 0
        cycle = 0

        while retired < len(jobs) or self.table or any(self.reject_writes):
            # read data returns, forwarded through the table
            for slot in order:
                for lane in slot.lanes:
                    if lane.state == WAIT and lane.compare_cycle == cycle:
                        self.compare(lane)

            # last cycle's commit reaches the found lanes
            stall_nodes = self.broadcast
            if self.broadcast:
                loser, winner = self.broadcast
                for slot in order:
                    for lane in slot.lanes:
                        if lane.state == FOUND and lane.node in (loser, winner):
                            lane.node = winner
                self.broadcast = ()

            if self.root_sharing:
                held = {lane.node for slot in order for lane in slot.lanes if lane.state == FOUND}
                for slot in order:
                    for lane in slot.lanes:
                        if lane.state == REQUEST and lane.node in held:
                            self.found(lane)

            # commit at the head
            if order and self.ready(order[0], stall_nodes, cycle):
                slot = order.pop(0)
                self.commit(slot, cycle)
                slot.job = None
                retired += 1

            # reject writes before the fetch
            sort_busy = [False, False]
            for bank in (0, 1):
                if self.reject_writes[bank]:
                    self.reject_writes[bank].pop(0)
                    sort_busy[bank] = True
                    counts.sort_writes += 1
            if fetched is not None:
                while fetch_flight and fetch_flight[0][0] <= cycle:
                    entry = fetch_flight.pop(0)[1]
                    if entry is not None:
                        fetch_queue.append(entry)
                bank = next_fetch & 1
                if next_fetch < len(fetched) and len(fetch_queue) + len(fetch_flight) < FETCH_DEPTH \
                        and not sort_busy[bank]:
                    counts.sort_reads += 1
                    fetch_flight.append((cycle + SORT_READ_LATENCY, fetched[next_fetch]))
                    next_fetch += 1

            # slot fill at the tail, one a cycle
            if len(order) < self.slot_count:
                job = None
                if fetched is not None and fetch_queue:
                    job = fetch_queue.pop(0)
                elif fetched is None and next_job < len(jobs):
                    job = jobs[next_job]
                    next_job += 1
                if job is not None:
                    slot = next(slot for slot in self.slots if slot.job is None)
                    slot.job = job
                    for lane, node in zip(slot.lanes, job.nodes):
                        lane.begin(node)
                    order.append(slot)

            # node bank arbitration
            for bank in (0, 1):
                writable = [node for node, entry in self.table.items()
                            if entry.dirty and entry.ready <= cycle and node & 1 == bank]
                if writable:
                    entry = self.table[writable[0]]
                    entry.dirty = False
                    entry.hold = cycle + 2
                    counts.node_writes += 1
                    counts.bank_busy[bank] += 1
                    continue
                for slot in order:
                    lane = next((lane for lane in slot.lanes if self.wants(lane, bank)), None)
                    if lane is None:
                        continue
                    counts.bank_busy[bank] += 1
                    if lane.state == REQUEST:
                        lane.state = WAIT
                        lane.compare_cycle = cycle + NODE_READ_LATENCY
                        counts.node_reads += 1
                    else:
                        self.parent[lane.start] = lane.node
                        lane.compress = False
                        counts.node_writes += 1
                    break

            for node in [node for node, entry in self.table.items()
                         if not entry.dirty and entry.ready <= cycle and entry.hold <= cycle]:
                del self.table[node]
            cycle += 1

        counts.cycles = cycle
        return cycle

    # lanes
    def wants(self, lane, bank):
        if lane.state == REQUEST:
            return lane.node & 1 == bank
        return lane.state == FOUND and lane.compress and lane.start & 1 == bank

    def compare(self, lane):
        if self.parent[lane.node] == lane.node:
            self.found(lane)
        else:
            lane.deep = lane.deep or lane.node != lane.start
            lane.node = self.parent[lane.node]
            lane.state = REQUEST

    def found(self, lane):
        lane.state = FOUND
        lane.compress = lane.deep and self.kind != "readout"

    # commit unit
    def ready(self, slot, stall_nodes, cycle):
        lanes = [lane for lane in slot.lanes if lane.state != IDLE]
        if any(lane.state != FOUND or lane.compress for lane in lanes):
            return False
        roots = [lane.node for lane in lanes]
        if any(root in stall_nodes for root in roots):
            return False
        if self.kind in ("union", "absorb", "readout") and len(self.table) > TABLE_ENTRIES - 2:
            return False
        if self.kind == "union" and roots[0] != roots[1]:
            level = 8 * slot.job.edge.weight
            for root in roots:
                if self.threshold_ready[root] > cycle and level > self.lower_bound[root]:
                    return False
        return True

    def write(self, node, ready=0):
        entry = self.table.setdefault(node, TableEntry())
        entry.dirty = True
        entry.ready = max(entry.ready, ready)

    def merge(self, first, second):
        if (self.rank[first], -first) < (self.rank[second], -second):
            first, second = second, first
        if self.rank[first] == self.rank[second]:
            self.rank[first] = min(15, self.rank[first] + 1)
        self.parent[second] = first
        self.size[first] += self.size[second]
        self.broadcast = (second, first)
        self.write(second)
        return first

    def commit(self, slot, cycle):
        job = slot.job
        roots = [lane.node for lane in slot.lanes if lane.state != IDLE]
        if any(self.parent[root] != root for root in roots):
            raise AssertionError(f"{self.kind} pass, cycle {cycle}: stale root at commit")
        if self.kind == "union":
            a, b = roots
            if a == b:
                return
            level = 8 * job.edge.weight
            if level <= self.threshold[a] and level <= self.threshold[b]:
                root = self.merge(a, b)
                self.threshold[root] = model.threshold(job.edge.weight, self.size[root], self.config.k)
                self.lower_bound[root] = level
                self.threshold_ready[root] = cycle + THRESHOLD_LATENCY
                self.write(root, cycle + THRESHOLD_LATENCY)
            else:
                self.reject_writes[len(self.rejected) & 1].append(job.edge)
                self.rejected.append(job.edge)
        elif self.kind == "absorb":
            a, b = roots
            if a != b and min(self.size[a], self.size[b]) < self.config.min_size:
                self.write(self.merge(a, b))
        elif self.kind == "flatten":
            self.marked[job.nodes[0]] = self.size[roots[0]] < self.config.min_size
        else:
            pixel = job.nodes[0]
            root = roots[0]
            if self.label[root] is None:
                self.label[root] = pixel
                self.broadcast = (root, root)
                self.write(root)
            self.labels[pixel] = self.label[root]
            self.retire_cycle[pixel] = cycle


@dataclass
class TileTiming:
    tile_id: int
    front: Front
    union_end: int
    flatten_end: int
    absorb_end: int
    retire_cycle: list
    counts: dict


def run_tile(tile, slots, root_sharing, queue_depth=QUEUE_DEPTH):
    front = run_front(tile.segmentation, queue_depth)
    engine = Engine(tile, slots, root_sharing)

    edges = [Job(order, [edge.index, edge.other], edge)
             for order, edge in enumerate(tile.segmentation.sorted_edges)]
    union_end = front.sort_done + HANDOVER + engine.run_pass("union", edges, edges)

    nodes = [Job(index, [index]) for index in range(PIXELS)]
    flatten_end = union_end + HANDOVER + engine.run_pass("flatten", nodes)

    # entries with no marked endpoint are dropped as they arrive from the sort banks
    entries = []
    wanted = []
    for edge in engine.rejected:
        if engine.marked[edge.index] or engine.marked[edge.other]:
            wanted.append(Job(len(wanted), [edge.index, edge.other], edge))
            entries.append(wanted[-1])
        else:
            entries.append(None)
    absorb_end = flatten_end + HANDOVER + engine.run_pass("absorb", wanted, entries)

    engine.run_pass("readout", [Job(index, [index]) for index in range(PIXELS)])
    if engine.labels != tile.segmentation.labels:
        raise AssertionError(f"tile 0x{tile.tile_id:04x}: engine labels differ from the reference model")
    return TileTiming(tile.tile_id, front, union_end, flatten_end, absorb_end,
                      engine.retire_cycle, engine.counts)


# TOP: RECEIVER, DISPATCHER, COLLECTOR AND OUTPUT FIFO
@dataclass
class TileRun:
    number: int
    slice: int
    start: int
    readout_start: int
    request: int
    grant: int = 0
    done: int = 0
    completed: float = 0.0


class Collector:
    def __init__(self):
        self.writes = []
        self.reads = []

    def push(self, arrival):
        # the collector stalls while the FIFO is full, as seen through the pointer synchronizer
        write = arrival
        if self.writes:
            write = max(write, self.writes[-1] + 1)
        if len(self.reads) >= FIFO_DEPTH:
            write = max(write, self.reads[-FIFO_DEPTH] + FIFO_SYNC)
        read = write + FIFO_SYNC
        if self.reads:
            read = max(read, self.reads[-1] + ACC_PERIOD)
        self.writes.append(write)
        self.reads.append(read)
        return write, read

    def send(self, timing, readout_start, grant):
        # the finds are not held back by a late grant, which flatters a tile that waits for the collector
        credit = [grant + LINK_LATENCY + pulse for pulse in range(LABEL_CREDITS)]
        sent = []
        last_write = 0
        last_read = 0.0
        for beat in range(model.OUTPUT_WORDS):
            time = credit[beat]
            if sent:
                time = max(time, sent[-1] + 1)
            if beat:
                pair = max(timing.retire_cycle[2 * beat - 2], timing.retire_cycle[2 * beat - 1])
                time = max(time, readout_start + pair + 1)
            sent.append(time)
            last_write, last_read = self.push(time + LINK_LATENCY)
            credit.append(last_write + LINK_LATENCY)
        return sent[-1] + 1, last_write + 1, last_read + 1


def run_system(timings, slices=4):
    count = len(timings)
    runs = []
    receive_end = [0] * (count + 2)
    buffer_free = [0] * count
    receive_end[0] = RECEIVE_WORDS
    if count > 1:
        receive_end[1] = 2 * RECEIVE_WORDS

    events = []
    sequence = 0

    def post(time, priority, kind, data=None):
        nonlocal sequence
        sequence += 1
        heapq.heappush(events, (time, priority, sequence, kind, data))

    idle = [True] * slices
    dispatcher_free = 0
    collector_free = 0
    collector = Collector()
    pending = []
    next_tile = 0
    post(receive_end[0], 3, "dispatch")

    while events:
        time, _, _, kind, data = heapq.heappop(events)
        if kind == "free":
            idle[data] = True
            post(time, 3, "dispatch")

        elif kind == "request":
            pending.append(data)
            post(time, 2, "collect")

        elif kind == "collect":
            if time < collector_free or not pending:
                continue
            run = min(pending, key=lambda item: (item.request, item.slice))
            pending.remove(run)
            run.grant = time
            run.done, collector_free, run.completed = collector.send(timings[run.number], run.readout_start, time)
            post(collector_free, 2, "collect")
            post(run.done + LINK_LATENCY, 0, "free", run.slice)

        elif kind == "dispatch":
            if time < dispatcher_free or next_tile >= count or time < receive_end[next_tile]:
                continue
            if True not in idle:
                continue
            slice_number = idle.index(True)
            idle[slice_number] = False
            timing = timings[next_tile]
            readout_start = time + timing.absorb_end + HANDOVER
            run = TileRun(next_tile, slice_number, time, readout_start, readout_start + LINK_LATENCY)
            runs.append(run)
            dispatcher_free = time + timing.front.dispatch_busy
            buffer_free[next_tile] = time + timing.front.buffer_free
            if next_tile + 2 < count:
                receive_end[next_tile + 2] = max(receive_end[next_tile + 1],
                                                 buffer_free[next_tile]) + RECEIVE_WORDS
            next_tile += 1
            post(run.request, 1, "request", run)
            post(dispatcher_free, 3, "dispatch")
            if next_tile < count:
                post(receive_end[next_tile], 3, "dispatch")
    return runs


def tile_cycles(runs, slices=4, first=5):
    completions = sorted(run.completed for run in runs)
    between = len(completions) - first
    return slices * (completions[-1] - completions[first - 1]) / between


# REPORT
PHASES = ("pass 1, prefix", "scatter", "union", "flatten", "absorb", "readout")
ENGINE_PASSES = ("union", "flatten", "absorb", "readout")


def phase_cycles(timing, run):
    front = timing.front
    return (front.prefix_done, front.sort_done - front.prefix_done,
            timing.union_end - front.sort_done, timing.flatten_end - timing.union_end,
            timing.absorb_end - timing.flatten_end, run.done - run.start - timing.absorb_end)


def mean(values):
    values = list(values)
    return sum(values) / len(values)


def evaluate(tiles, slots, root_sharing, queue_depth=QUEUE_DEPTH):
    timings = [run_tile(tile, slots, root_sharing, queue_depth) for tile in tiles]
    return timings, run_system(timings)


def report(case, slot_counts, detail_slots, queue_depth):
    tiles = model.run_stream(model.read_input(model.case_path(case, ".in.hex"))).tiles
    print(f"{case}: {len(tiles)} tiles, scatter queues of {queue_depth} writes, 4 slices")

    results = {}
    print()
    print("UF_SLOTS  tile_cycles (roots read)  tile_cycles (roots shared)  slice mean (read, shared)")
    for slots in sorted(set(slot_counts) | {detail_slots}):
        for root_sharing in (False, True):
            results[slots, root_sharing] = evaluate(tiles, slots, root_sharing, queue_depth)
        if slots not in slot_counts:
            continue
        figures = [tile_cycles(results[slots, sharing][1]) for sharing in (False, True)]
        slice_means = [mean(run.done - run.start for run in results[slots, sharing][1]) for sharing in (False, True)]
        print(f"{slots:<9} {figures[0]:>24.0f}  {figures[1]:>26.0f}  {slice_means[0]:>10.0f} {slice_means[1]:>7.0f}")

    print()
    print(f"UF_SLOTS = {detail_slots}, mean over the tiles")
    print("phase            cycles (read, shared)   node reads (read, shared)   node writes (read, shared)")
    per_mode = {sharing: results[detail_slots, sharing] for sharing in (False, True)}
    for number, phase in enumerate(PHASES):
        cycles = [mean(phase_cycles(timing, run)[number] for timing, run in zip(*per_mode[sharing]))
                  for sharing in (False, True)]
        line = f"{phase:<16} {cycles[0]:>7.0f} {cycles[1]:>7.0f}"
        if phase in ENGINE_PASSES:
            reads = [mean(timing.counts[phase].node_reads for timing in per_mode[sharing][0]) for sharing in (False, True)]
            writes = [mean(timing.counts[phase].node_writes for timing in per_mode[sharing][0]) for sharing in (False, True)]
            line += f"   {reads[0]:>13.0f} {reads[1]:>7.0f}   {writes[0]:>14.0f} {writes[1]:>7.0f}"
        print(line)
    for sharing in (False, True):
        busy = [sorted(timing.counts["union"].bank_busy) for timing in per_mode[sharing][0]]
        cycles = [timing.counts["union"].cycles for timing in per_mode[sharing][0]]
        print(f"union, roots {'shared' if sharing else 'read'}: busier bank busy "
              f"{100 * mean(pair[1] / total for pair, total in zip(busy, cycles)):.0f}% of the cycles, "
              f"the other {100 * mean(pair[0] / total for pair, total in zip(busy, cycles)):.0f}%")
    dispatch = mean(timing.front.dispatch_busy for timing in per_mode[False][0])
    print(f"dispatcher busy  {dispatch:>7.0f} a tile")


def main():
    parser = argparse.ArgumentParser(description="slice cycle model: tile_cycles against UF_SLOTS")
    parser.add_argument("case", nargs="?", default="workload")
    parser.add_argument("--slots", type=int, nargs="+", default=[4, 8, 12, 16])
    parser.add_argument("--detail", type=int, default=8, help="UF_SLOTS of the phase table")
    parser.add_argument("--queue-depth", type=int, default=QUEUE_DEPTH)
    arguments = parser.parse_args()
    report(arguments.case, arguments.slots, arguments.detail, arguments.queue_depth)
    return 0


if __name__ == "__main__":
    sys.exit(main())
