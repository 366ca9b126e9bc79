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
NODE_READ_LATENCY = 3     # grant, macro access, output flop; the slot compares in the third cycle
SORT_READ_LATENCY = 2
INPUT_BEATS = 8           # pass-2 input buffer and dispatcher credits
FETCH_DEPTH = 4
LABEL_CREDITS = 8
FIFO_DEPTH = 16
FIFO_SYNC = 3
RECEIVE_WORDS = model.TILE_WORDS
ACC_PERIOD = 12.048 / 9.708   # in core_clk cycles
QUEUE_DEPTH = 4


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


def beat_banks(segmentation):
    position = {}
    for place, edge in enumerate(segmentation.sorted_edges):
        position[edge.edge_id] = place
    banks = [[] for _ in range(PIXELS)]
    for edge in segmentation.edges:
        banks[edge.index].append(position[edge.edge_id] & 1)
    return banks


@dataclass
class Front:
    pass1_done: int
    prefix_done: int
    sort_done: int
    dispatch_busy: int
    buffer_free: int
    sort_writes: int


def run_front(segmentation, queue_depth):
    # pass 1: headers at cycles 0 and 1, then one apron read a cycle
    sent = 1
    for index in range(PIXELS):
        sent = max(sent + 1, 2 + READY[index])
    pass1_done = sent + LINK_LATENCY + HISTOGRAM_LATENCY
    prefix_done = pass1_done + PREFIX_CYCLES

    # pass 2: reads restart after pass 1 and stall while the dispatcher holds no credit
    banks = beat_banks(segmentation)
    base = 2 + model.APRON_PIXELS
    stall = 0
    credits = INPUT_BEATS
    credit_returns = []
    arrivals = []
    next_beat = 0
    last_sent = -1
    buffer = []
    queues = [0, 0]
    taken = 0
    writes = 0
    last_write = 0
    cycle = base
    while taken < PIXELS or queues[0] or queues[1]:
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
            if queues[bank]:
                queues[bank] -= 1
                writes += 1
                last_write = cycle

        if cycle >= prefix_done and buffer:
            edges = banks[taken]
            if all(queues[bank] + edges.count(bank) <= queue_depth for bank in (0, 1)):
                buffer.pop(0)
                for bank in edges:
                    queues[bank] += 1
                taken += 1
                credit_returns.append(cycle + 1 + LINK_LATENCY)
        cycle += 1

    return Front(pass1_done, prefix_done, last_write + 1, last_sent + 1,
                 base + READY[-1] + stall - PREPROCESS_LATENCY, writes)


# UNION-FIND ENGINE
@dataclass
class Job:
    order: int
    nodes: list
    edge: object = None

    def start(self):
        self.found = [None] * len(self.nodes)
        self.current = list(self.nodes)
        self.paths = [[] for _ in self.nodes]


@dataclass
class Slot:
    job: Job = None
    compare_cycle: int = -1
    reading: int = -1              # endpoint whose read is in flight
    compress: list = field(default_factory=list)
    committed: bool = False

    def walking(self):
        if self.job is None or self.reading >= 0 or self.committed:
            return None
        for endpoint, node in enumerate(self.job.current):
            if node is not None:
                return endpoint
        return None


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
        self.slots = slots
        self.root_sharing = root_sharing
        self.parent = list(range(PIXELS))
        self.rank = [0] * PIXELS
        self.size = [1] * PIXELS
        self.threshold = [model.threshold(0, 1, self.config.k)] * PIXELS
        self.label = [None] * PIXELS
        self.rejected = []
        self.marked = [False] * PIXELS
        self.labels = [None] * PIXELS
        self.retire_cycle = [0] * PIXELS
        self.counts = {}

    def join(self, first, second):
        if self.rank[first] < self.rank[second]:
            first, second = second, first
        if self.rank[first] == self.rank[second]:
            self.rank[first] += 1
        self.parent[second] = first
        self.size[first] += self.size[second]
        return first, second

    def run_pass(self, kind, jobs, fetched=None):
        counts = Counts()
        self.counts[kind] = counts
        in_order = kind != "flatten"
        compressing = kind != "readout"
        self.slot_list = slots = [Slot() for _ in range(self.slots)]
        self.commit_writes = [[], []]
        self.write_back = [[], []]
        fetch_queue = []
        fetch_flight = []
        next_fetch = 0
        next_job = 0
        self.next_commit = 0
        done = 0
        cycle = 0

        while done < len(jobs) or any(self.commit_writes) or any(self.write_back):
            # compare stage
            for slot in slots:
                if slot.job is None or slot.compare_cycle != cycle:
                    continue
                endpoint = slot.reading
                slot.reading = -1
                node = slot.job.current[endpoint]
                if self.parent[node] == node:
                    self.found(slot, endpoint, node, compressing)
                else:
                    slot.job.paths[endpoint].append(node)
                    slot.job.current[endpoint] = self.parent[node]

            # roots that another slot holds are taken without a read
            if self.root_sharing:
                for slot in slots:
                    endpoint = slot.walking()
                    if endpoint is not None:
                        node = slot.job.current[endpoint]
                        if node in self.held_roots(slot):
                            self.found(slot, endpoint, node, compressing)

            # commit stage, in sorted order and one a cycle for the union, absorb and readout
            for slot in slots:
                job = slot.job
                if job is None or slot.committed or None in job.found:
                    continue
                if in_order and job.order != self.next_commit:
                    continue
                self.commit(kind, job, cycle)
                slot.committed = True
                self.next_commit += 1
                if in_order:
                    break

            for slot in slots:
                if slot.job is not None and slot.committed and not slot.compress:
                    slot.job = None
                    slot.committed = False
                    done += 1

            # sort banks: rejected-edge write-backs first, then the edge fetch
            sort_busy = [False, False]
            for bank in (0, 1):
                if self.write_back[bank]:
                    self.write_back[bank].pop(0)
                    sort_busy[bank] = True
                    counts.sort_writes += 1
            if fetched is not None:
                while fetch_flight and fetch_flight[0][0] <= cycle:
                    entry = fetch_flight.pop(0)[1]
                    if entry is not None:
                        fetch_queue.append(entry)
                while next_fetch < len(fetched) and len(fetch_queue) + len(fetch_flight) < FETCH_DEPTH:
                    bank = next_fetch & 1
                    if sort_busy[bank]:
                        break
                    sort_busy[bank] = True
                    counts.sort_reads += 1
                    fetch_flight.append((cycle + SORT_READ_LATENCY, fetched[next_fetch]))
                    next_fetch += 1

            # slot load, one job a cycle
            free = next((slot for slot in slots if slot.job is None), None)
            if free is not None:
                job = None
                if fetched is not None and fetch_queue:
                    job = fetch_queue.pop(0)
                elif fetched is None and next_job < len(jobs):
                    job = jobs[next_job]
                    next_job += 1
                if job is not None:
                    job.start()
                    free.job = job

            # node banks: commit writes first, then the oldest job's read or compression write
            for bank in (0, 1):
                if self.commit_writes[bank]:
                    self.commit_writes[bank].pop(0)
                    counts.node_writes += 1
                    counts.bank_busy[bank] += 1
                    continue
                best = None
                for slot in slots:
                    endpoint = slot.walking()
                    if endpoint is not None and slot.job.current[endpoint] & 1 == bank:
                        if best is None or (slot.job.order, 0) < best[0]:
                            best = ((slot.job.order, 0), slot, endpoint)
                    if slot.compress and slot.compress[0][0] & 1 == bank:
                        if best is None or (slot.job.order, 1) < best[0]:
                            best = ((slot.job.order, 1), slot, None)
                if best is None:
                    continue
                _, slot, endpoint = best
                counts.bank_busy[bank] += 1
                if endpoint is None:
                    node, root = slot.compress.pop(0)
                    self.parent[node] = root
                    counts.node_writes += 1
                else:
                    slot.reading = endpoint
                    slot.compare_cycle = cycle + NODE_READ_LATENCY
                    counts.node_reads += 1
            cycle += 1

        counts.cycles = cycle
        return cycle

    def found(self, slot, endpoint, root, compressing):
        job = slot.job
        job.found[endpoint] = root
        job.current[endpoint] = None
        if compressing:
            slot.compress += [(node, root) for node in job.paths[endpoint] if self.parent[node] != root]
        job.paths[endpoint] = []

    def held_roots(self, asking):
        held = set()
        for slot in self.slot_list:
            if slot is not asking and slot.job is not None and not slot.committed:
                held.update(root for root in slot.job.found if root is not None)
        return held

    def snoop(self, child):
        # a slot holding the old root either takes the new one from the commit or walks on from it
        for slot in self.slot_list:
            job = slot.job
            if job is None or slot.committed:
                continue
            for endpoint, root in enumerate(job.found):
                if root != child:
                    continue
                if self.root_sharing:
                    job.found[endpoint] = self.parent[child]
                else:
                    job.found[endpoint] = None
                    job.current[endpoint] = child

    def merge(self, a, b):
        root, child = self.join(a, b)
        self.commit_writes[child & 1].append(child)
        self.commit_writes[root & 1].append(root)
        self.snoop(child)
        return root

    def commit(self, kind, job, cycle):
        if kind == "union":
            a, b = job.found
            if a == b:
                return
            level = 8 * job.edge.weight
            if level <= self.threshold[a] and level <= self.threshold[b]:
                root = self.merge(a, b)
                self.threshold[root] = model.threshold(job.edge.weight, self.size[root], self.config.k)
            else:
                self.write_back[len(self.rejected) & 1].append(job.edge)
                self.rejected.append(job.edge)
        elif kind == "absorb":
            a, b = job.found
            if a != b and min(self.size[a], self.size[b]) < self.config.min_size:
                self.merge(a, b)
        elif kind == "flatten":
            root = job.found[0]
            self.marked[job.nodes[0]] = self.size[root] < self.config.min_size
        else:
            pixel = job.nodes[0]
            root = job.found[0]
            if self.label[root] is None:
                self.label[root] = pixel
                self.commit_writes[root & 1].append(root)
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
    tile_id: int
    slice: int
    start: int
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

    def send(self, timing, grant):
        start = grant + LINK_LATENCY
        sent = []
        credit = [start] * LABEL_CREDITS
        last_write = 0
        last_read = 0.0
        for beat in range(model.OUTPUT_WORDS):
            ready = start
            if beat:
                ready = start + max(timing.retire_cycle[2 * beat - 2], timing.retire_cycle[2 * beat - 1]) + 1
            time = max(ready, credit[beat], sent[-1] + 1 if sent else start)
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
            run.done, collector_free, run.completed = collector.send(timings[runs.index(run)], time)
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
            run = TileRun(timing.tile_id, slice_number, time, time + timing.absorb_end + 1)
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
PHASES = ("pass 1 and prefix", "scatter", "union", "flatten", "absorb", "readout")


def phase_cycles(timing, run):
    front = timing.front
    return (front.prefix_done, front.sort_done - front.prefix_done,
            timing.union_end - front.sort_done, timing.flatten_end - timing.union_end,
            timing.absorb_end - timing.flatten_end, run.done - run.start - timing.absorb_end)


def evaluate(tiles, slots, root_sharing, queue_depth=QUEUE_DEPTH):
    timings = [run_tile(tile, slots, root_sharing, queue_depth) for tile in tiles]
    runs = run_system(timings)
    return timings, runs


def mean(values):
    values = list(values)
    return sum(values) / len(values)


def report(case, slot_counts, queue_depth):
    tiles = model.run_stream(model.read_input(model.case_path(case, ".in.hex"))).tiles
    print(f"{case}: {len(tiles)} tiles, scatter queues of {queue_depth} writes")
    print()
    print("UF_SLOTS  roots   tile_cycles  slice mean  " + "  ".join(PHASES) + "  node accesses")
    for slots in slot_counts:
        for root_sharing in (False, True):
            timings, runs = evaluate(tiles, slots, root_sharing, queue_depth)
            phases = [mean(phase_cycles(timing, run)[number] for timing, run in zip(timings, runs))
                      for number in range(len(PHASES))]
            accesses = mean(sum(counts.node_reads + counts.node_writes for counts in timing.counts.values())
                            for timing in timings)
            sharing = "shared" if root_sharing else "read"
            cells = "  ".join(f"{value:>{len(name)}.0f}" for value, name in zip(phases, PHASES))
            print(f"{slots:<9} {sharing:<7} {tile_cycles(runs):>11.0f}  "
                  f"{mean(run.done - run.start for run in runs):>10.0f}  {cells}  {accesses:>13.0f}")


def main():
    parser = argparse.ArgumentParser(description="slice cycle model: tile_cycles against UF_SLOTS")
    parser.add_argument("case", nargs="?", default="workload")
    parser.add_argument("--slots", type=int, nargs="+", default=[4, 8, 12, 16])
    parser.add_argument("--queue-depth", type=int, default=QUEUE_DEPTH)
    arguments = parser.parse_args()
    report(arguments.case, arguments.slots, arguments.queue_depth)
    return 0


if __name__ == "__main__":
    sys.exit(main())
