#!/usr/bin/env python3
# Slot-level performance model of port_sched

import argparse
import collections
import heapq
import random
import sys
import time

CORE_NS = 1.25
PORT_MHZ = 390.625
FULL_RATE = 390.625
TAG_BITS = 25
TAG_MASK = (1 << TAG_BITS) - 1
BUCKET_UNITS = 1024

# Pipeline timing, core cycles after the grant
REQ_ACCEPT_AT = 4
PORT_FIFO_AT = 7
DECIDE_AT = 7
REINSERT_LIMIT = 12
IN_FLIGHT_ENTRIES = 8

# Response at the pins to the slot mark at the partition, and to the head bank write
RSP_REPORT = 4
RSP_BANK = 2

# Response credits per lane, and cycles until a credit is back at the responder
RSP_CREDITS = 16
CREDIT_LOOP = 10

# Enqueue lane to partition FIFO, and enq_ready back to the source
ENQ_ARRIVE = 3
ENQ_READY_DELAY = 2
ENQ_FIFO = 8

PORT_BUFFER = 16 + 8

# The bench source tops a flow up at a random time after its grant, so
# that enqueues are not lined up with the in-flight table.
SOURCE_SPREAD = 256


def bank_of(flow):
    fold = 0
    for shift in range(0, 10, 2):
        fold ^= (flow >> shift) & 3
    return fold


class Flow:
    __slots__ = ("number", "bank", "winv", "count", "tag", "head", "slot",
                 "parked", "parked_slot", "in_flight", "source_cells",
                 "grants", "lengths")

    def __init__(self, number, winv, lengths):
        self.number = number
        self.bank = bank_of(number)
        self.winv = winv
        self.count = 0
        self.tag = 0
        self.head = 0
        # slot state: 0 empty, 1 arrived, 2 refill pending
        self.slot = [0, 0]
        self.parked = False
        self.parked_slot = 0
        self.in_flight = False
        self.source_cells = 0
        self.grants = 0
        self.lengths = lengths


class Macro:
    __slots__ = ("name", "reads", "writes", "depth", "high", "write_level",
                 "escalate_level", "drain", "max_writes", "merged", "refused", "busy",
                 "forwarded", "read_count", "write_count")

    def __init__(self, name, levels, depth, write_level, escalate_level, reserve, drain):
        self.name = name
        self.reads = [collections.deque() for _ in range(levels)]
        self.writes = collections.deque()
        self.depth = depth
        self.high = None if depth is None else depth - reserve
        self.drain = None if depth is None else drain
        self.write_level = write_level
        self.escalate_level = escalate_level
        self.max_writes = 0
        self.merged = 0
        self.refused = 0
        self.busy = 0
        self.forwarded = 0
        self.read_count = 0
        self.write_count = 0

    def full(self):
        return self.high is not None and len(self.writes) >= self.high

    def write(self, address):
        # Merge into a queued write of the same row, which forwarding already serves
        if address in self.writes:
            self.merged += 1
            return
        if self.depth is not None and len(self.writes) >= self.depth:
            self.refused += 1
        self.writes.append(address)
        if len(self.writes) > self.max_writes:
            self.max_writes = len(self.writes)

    def read(self, level, address, done):
        # Forward from the write queue, which holds whole rows
        if address in self.writes:
            self.forwarded += 1
            return True, done
        self.reads[level].append((address, done))
        return False, None

    def step(self):
        # Serve one access: reads by level, writes at their level or above it when nearly full
        write_level = self.write_level
        if self.drain is not None and len(self.writes) >= self.drain:
            write_level = self.escalate_level
        for level, queue in enumerate(self.reads):
            if level >= write_level and self.writes:
                break
            if queue:
                address, done = queue.popleft()
                self.busy += 1
                self.read_count += 1
                return done
        if self.writes:
            self.writes.popleft()
            self.busy += 1
            self.write_count += 1
        return None


# descriptor read levels
GRANT, TAIL, PARKED, ENQUEUE = range(4)
# bucket read levels
B_REINSERT, B_PREFETCH, B_OTHER = range(3)

# Writes wait for idle cycles. Above the high mark they go ahead of parked
# and enqueue reads, and the select stops granting.
DESC_WRITE_LEVEL = ENQUEUE + 1
DESC_RESERVE = 3
DESC_DRAIN = 4
BUCKET_WRITE_LEVEL = B_OTHER + 1
BUCKET_RESERVE = 1
BUCKET_DRAIN = 2
BUCKET_ESCALATE = B_PREFETCH


class Port:
    def __init__(self, flows, refill_latency, cal_buckets, seed,
                 desc_depth, bucket_depth, port_drain,
                 backlog, latency_jitter=0, credits=RSP_CREDITS, credit_loop=CREDIT_LOOP):
        self.rng = random.Random(seed)
        self.flows = flows
        self.by_number = {flow.number: flow for flow in flows}
        self.refill_latency = refill_latency
        self.latency_jitter = latency_jitter
        self.cal = cal_buckets
        self.port_drain = port_drain
        self.backlog = backlog
        self.cycle = 0
        self.events = collections.defaultdict(list)

        self.desc = [Macro("desc%d" % b, 4, desc_depth, DESC_WRITE_LEVEL, TAIL + 1, DESC_RESERVE,
                           DESC_DRAIN)
                     for b in range(4)]
        self.bucket = Macro("bucket", 3, bucket_depth, BUCKET_WRITE_LEVEL, BUCKET_ESCALATE,
                            BUCKET_RESERVE, BUCKET_DRAIN)
        self.head_bank = Macro("head", 1, None, 1, 1, 1, None)

        # calendar: per-bucket flow lists, occupancy mask, current and prefetched
        self.lists = [collections.deque() for _ in range(cal_buckets)]
        self.occupied = 0
        self.changed = [False] * cal_buckets
        self.vtime = 0
        self.vbucket = 0
        self.prefetch = []
        self.ready_at = {}
        self.head_known = 0

        self.in_flight = 0
        self.port_level = 0
        self.port_pending = 0
        self.drain_credit = 0.0
        self.enq_fifo = collections.deque()
        self.enq_busy = False
        self.enq_transit = 0
        self.enq_ready_history = collections.deque([True] * (ENQ_READY_DELAY + 1))
        self.wanted = collections.deque()
        self.source_on = True
        self.responses = []
        self.credits = credits
        self.credit_loop = credit_loop
        self.credit_due = collections.deque()
        self.sequence = 0
        self.parked_waiting = collections.deque()

        self.stats = collections.Counter()
        self.max_reinsert = 0
        self.reinsert_late = 0
        self.max_in_flight = 0
        self.enq_overflow = 0
        self.measuring = False

    # event helpers
    def at(self, cycle, action, *args):
        if cycle <= self.cycle:
            action(*args)
        else:
            self.events[cycle].append((action, args))

    # tag arithmetic
    def insert_bucket(self, tag):
        distance = (tag - self.vtime) & TAG_MASK
        start = tag if distance < (self.cal - 1) * BUCKET_UNITS else self.vtime
        offset = ((start - self.vtime) & TAG_MASK) >> 10
        return (self.vbucket + offset) % self.cal

    def increment(self, flow, length):
        return min(length * flow.winv, (self.cal - 2) * BUCKET_UNITS - 1)

    # occupancy
    def distance(self, bucket):
        return (bucket - self.vbucket) % self.cal

    def next_occupied(self, after):
        start = (after + 1) % self.cal
        full = (1 << self.cal) - 1
        rotated = ((self.occupied >> start) | (self.occupied << (self.cal - start))) & full
        if not rotated:
            return None
        bucket = (start + ((rotated & -rotated).bit_length() - 1)) % self.cal
        if self.distance(bucket) <= self.distance(after):
            return None
        return bucket

    def append(self, bucket, flow):
        if not self.lists[bucket]:
            self.occupied |= 1 << bucket
        self.lists[bucket].append(flow)

    def in_registers(self, bucket):
        return bucket == self.vbucket or bucket in self.prefetch

    # prefetch of the next occupied buckets
    def fill_prefetch(self):
        while len(self.prefetch) < 2:
            last = self.prefetch[-1] if self.prefetch else self.vbucket
            bucket = self.next_occupied(last)
            if bucket is None:
                return
            self.prefetch.append(bucket)
            self.ready_at[bucket] = None
            hit, _ = self.bucket.read(B_PREFETCH, bucket, ("prefetch", bucket))
            if hit:
                self.ready_at[bucket] = self.cycle + 1

    def displace(self):
        far = self.prefetch.pop()
        for level in self.bucket.reads:
            for entry in list(level):
                if entry[1] == ("prefetch", far):
                    level.remove(entry)
        if self.changed[far]:
            self.bucket.write(far)
            self.stats["writeback"] += 1
        self.changed[far] = False
        self.ready_at.pop(far, None)

    # insert function: activation, reinsertion and parked flow
    def insert(self, flow, kind, granted_at):
        bucket = self.insert_bucket(flow.tag)
        self.stats["insert_" + kind] += 1
        if self.in_registers(bucket):
            self.append(bucket, flow)
            self.changed[bucket] = True
            self.finish_insert(flow, kind, granted_at, self.cycle + 1)
            return
        if not self.lists[bucket]:
            near = self.next_occupied(self.prefetch[-1] if self.prefetch else self.vbucket)
            self.append(bucket, flow)
            fits_free = (len(self.prefetch) < 2 and
                         (near is None or self.distance(near) > self.distance(bucket)))
            fits_ahead = (len(self.prefetch) == 2 and
                          self.distance(bucket) < self.distance(self.prefetch[1]))
            if fits_free or fits_ahead:
                if fits_ahead:
                    self.displace()
                self.prefetch.append(bucket)
                self.prefetch.sort(key=self.distance)
                self.ready_at[bucket] = self.cycle + 1
                self.changed[bucket] = False
                self.stats["to_registers"] += 1
            else:
                self.bucket.write(bucket)
            self.finish_insert(flow, kind, granted_at, self.cycle + 1)
            return
        # non-empty bucket in the macro: read its tail, then the tail row
        old_tail = self.lists[bucket][-1]
        self.append(bucket, flow)
        level = B_REINSERT if kind == "reinsert" else B_OTHER
        done = ("bucket_data", bucket, old_tail, flow, kind, granted_at)
        hit, _ = self.bucket.read(level, bucket, done)
        if hit:
            self.at(self.cycle + 1, self.bucket_data, bucket, old_tail, flow, kind, granted_at)

    def bucket_data(self, bucket, old_tail, flow, kind, granted_at):
        done = ("tail_data", bucket, old_tail, flow, kind, granted_at)
        hit, _ = self.desc[old_tail.bank].read(TAIL, old_tail.number, done)
        if hit:
            self.at(self.cycle + 1, self.tail_data, bucket, old_tail, flow, kind, granted_at)

    def tail_data(self, bucket, old_tail, flow, kind, granted_at):
        self.desc[old_tail.bank].write(old_tail.number)
        self.bucket.write(bucket)
        self.finish_insert(flow, kind, granted_at, self.cycle)

    def finish_insert(self, flow, kind, granted_at, cycle):
        if kind == "reinsert":
            latency = cycle - granted_at
            if self.measuring:
                self.max_reinsert = max(self.max_reinsert, latency)
                if latency > REINSERT_LIMIT:
                    self.reinsert_late += 1
            self.at(cycle, self.release_in_flight, flow)

    def release_in_flight(self, flow):
        flow.in_flight = False
        self.in_flight -= 1

    # grant path
    def try_grant(self):
        cycle = self.cycle
        if not self.lists[self.vbucket]:
            if not self.prefetch:
                return "empty"
            nxt = self.prefetch[0]
            if self.ready_at.get(nxt) is None or self.ready_at[nxt] > cycle:
                return "prefetch"
            self.prefetch.pop(0)
            self.ready_at.pop(nxt, None)
            self.vtime = (self.vtime + (self.distance(nxt) << 10)) & TAG_MASK
            self.vbucket = nxt
            self.changed[nxt] = False
        if self.head_known > cycle:
            return "head"
        if self.in_flight >= IN_FLIGHT_ENTRIES:
            return "in_flight"
        if self.port_drain and self.port_pending + self.port_level >= PORT_BUFFER:
            return "port"
        for macro in self.desc:
            if macro.full():
                return "write_queue"
        if self.bucket.full():
            return "write_queue"

        flow = self.lists[self.vbucket].popleft()
        if not self.lists[self.vbucket]:
            self.occupied &= ~(1 << self.vbucket)
        flow.in_flight = True
        self.in_flight += 1
        self.max_in_flight = max(self.max_in_flight, self.in_flight)
        self.desc[flow.bank].reads[GRANT].append((flow.number, None))
        self.head_known = cycle + 1

        # start tag from the stored tag and V at grant
        distance = (flow.tag - self.vtime) & TAG_MASK
        start = flow.tag if distance < (self.cal - 1) * BUCKET_UNITS else self.vtime
        length = flow.lengths[flow.grants % len(flow.lengths)]
        flow.grants += 1
        new_tag = (start + self.increment(flow, length)) & TAG_MASK

        count_before = flow.count
        flow.count -= 1
        flow.source_cells -= 1
        self.at(cycle + 1 + self.rng.randrange(SOURCE_SPREAD), self.want, flow)
        departing = flow.head
        flow.head = 1 - departing
        if count_before >= 3:
            flow.slot[departing] = 2
            latency = self.refill_latency
            if self.latency_jitter:
                latency += self.rng.randrange(self.latency_jitter + 1)
            heapq.heappush(self.responses, (cycle + REQ_ACCEPT_AT + latency, self.sequence,
                                            flow.number, departing))
            # The other port of the lane asks for as many refills
            heapq.heappush(self.responses, (cycle + REQ_ACCEPT_AT + latency, self.sequence + 1,
                                            None, None))
            self.sequence += 2
            self.stats["refills"] += 1
        else:
            flow.slot[departing] = 0
        self.head_bank.reads[0].append(((flow.number * 2 + departing, False), None))
        if self.port_drain:
            self.port_pending += 1
            self.at(cycle + PORT_FIFO_AT, self.to_port)
        self.at(cycle + DECIDE_AT, self.decide, flow, new_tag, cycle)
        if self.measuring:
            self.stats["grants"] += 1
        return "grant"

    def to_port(self):
        self.port_pending -= 1
        self.port_level += 1

    def decide(self, flow, new_tag, granted_at):
        flow.tag = new_tag
        self.desc[flow.bank].write(flow.number)
        if flow.count == 0:
            self.release_in_flight(flow)
            self.stats["idle"] += 1
            return
        if flow.slot[flow.head] == 1:
            self.insert(flow, "reinsert", granted_at)
            return
        flow.parked = True
        flow.parked_slot = flow.head
        self.stats["parked"] += 1
        self.at(self.cycle + 1, self.release_in_flight, flow)

    def head_write(self, flow, slot, response=False):
        self.head_bank.write((flow.number * 2 + slot, response))

    def refill_arrived(self, flow, slot):
        flow.slot[slot] = 1
        if flow.parked and flow.parked_slot == slot:
            flow.parked = False
            self.parked_waiting.append(flow)

    def parked_issue(self):
        # Hold parked inserts while the bucket write queue is above its mark
        if not self.parked_waiting or self.bucket.full():
            return
        flow = self.parked_waiting.popleft()
        hit, _ = self.desc[flow.bank].read(PARKED, flow.number, ("parked_data", flow))
        if hit:
            self.at(self.cycle + 1, self.parked_data, flow)

    def parked_data(self, flow):
        self.insert(flow, "parked", None)

    # enqueue path
    def source(self):
        if not self.enq_ready_history[0] or not self.wanted:
            return
        flow = self.wanted.popleft()
        flow.source_cells += 1
        self.enq_transit += 1
        self.at(self.cycle + ENQ_ARRIVE, self.enq_arrive, flow)

    def want(self, flow):
        self.wanted.append(flow)

    def enq_arrive(self, flow):
        self.enq_transit -= 1
        if len(self.enq_fifo) >= ENQ_FIFO:
            self.enq_overflow += 1
        self.enq_fifo.append(flow)

    def enq_issue(self):
        if not self.enq_fifo:
            return
        flow = self.enq_fifo[0]
        if flow.in_flight:
            self.enq_fifo.popleft()
            self.stats["enq_merged"] += 1
            self.enq_decide(flow, written=False)
            return
        if self.enq_busy:
            return
        hit, _ = self.desc[flow.bank].read(ENQUEUE, flow.number, ("enq_data", flow))
        self.enq_fifo.popleft()
        if hit:
            self.at(self.cycle + 1, self.enq_decide, flow)
        else:
            self.enq_busy = True

    def enq_decide(self, flow, written=True):
        old = flow.count
        flow.count += 1
        if written:
            self.desc[flow.bank].write(flow.number)
        if old < 2:
            slot = flow.head if old == 0 else 1 - flow.head
            flow.slot[slot] = 1
            self.at(self.cycle + 2, self.head_write, flow, slot)
            self.stats["enq_cached"] += 1
        if old == 0 and not flow.in_flight:
            self.insert(flow, "activate", None)

    # one core cycle
    def step(self):
        cycle = self.cycle
        for action, args in self.events.pop(cycle, ()):
            action(*args)

        # deliver at most one response per cycle, each on a credit
        if self.responses and self.responses[0][0] <= cycle and self.credits:
            _, _, number, slot = heapq.heappop(self.responses)
            self.credits -= 1
            self.credit_due.append(cycle + self.credit_loop)
            if number is not None:
                flow = self.by_number[number]
                self.at(cycle + RSP_BANK, self.head_write, flow, slot, True)
                self.at(cycle + RSP_REPORT, self.refill_arrived, flow, slot)
        while self.credit_due and self.credit_due[0] <= cycle:
            self.credit_due.popleft()
            self.credits += 1

        if cycle % 2 == 0:
            if self.source_on:
                self.source()
            result = self.try_grant()
            if self.measuring:
                self.stats["slot_" + result] += 1
            self.fill_prefetch()
        self.enq_issue()
        self.parked_issue()

        # serve every macro once
        for macro in self.desc:
            done = macro.step()
            if done:
                self.dispatch(done)
        done = self.bucket.step()
        if done:
            self.dispatch(done)
        self.head_bank.step()

        # drain the port
        if self.port_drain:
            self.drain_credit += PORT_MHZ / 800.0
            if self.drain_credit >= 1.0:
                self.drain_credit -= 1.0
                if self.port_level > 0:
                    self.port_level -= 1
                    if self.measuring:
                        self.stats["drained"] += 1
                elif self.measuring:
                    self.stats["starved"] += 1

        ready = (len(self.enq_fifo) + self.enq_transit) <= ENQ_FIFO - 4
        self.enq_ready_history.append(ready)
        self.enq_ready_history.popleft()
        self.cycle += 1

    def dispatch(self, done):
        kind = done[0]
        if kind == "prefetch":
            bucket = done[1]
            if bucket in self.ready_at:
                self.ready_at[bucket] = self.cycle + 1
        elif kind == "bucket_data":
            self.at(self.cycle + 1, self.bucket_data, *done[1:])
        elif kind == "tail_data":
            self.at(self.cycle + 1, self.tail_data, *done[1:])
        elif kind == "parked_data":
            self.at(self.cycle + 1, self.parked_data, done[1])
        elif kind == "enq_data":
            self.enq_busy = False
            self.at(self.cycle + 1, self.enq_decide, done[1])

    def reset_counters(self):
        for macro in self.desc + [self.bucket, self.head_bank]:
            macro.busy = 0
            macro.forwarded = 0
            macro.read_count = 0
            macro.write_count = 0
            macro.max_writes = len(macro.writes)
            macro.refused = 0
        self.stats = collections.Counter()
        self.max_reinsert = 0
        self.reinsert_late = 0
        self.max_in_flight = 0
        self.enq_overflow = 0
        self.measuring = True


def start_flows(port, spacing_units):
    # Preload each flow with its backlog, two cells cached, tags spread
    for index, flow in enumerate(port.flows):
        flow.count = port.backlog
        flow.source_cells = port.backlog
        flow.slot = [1, 1]
        flow.tag = (index * spacing_units) & TAG_MASK
        port.append(port.insert_bucket(flow.tag), flow)


def run_case(name, flows, warmup, window, refill_latency=160, cal_buckets=256,
             seed=1, desc_depth=None, bucket_depth=None,
             port_drain=True, backlog=12, spacing_units=512, jitter=0, source=True,
             credits=RSP_CREDITS, credit_loop=CREDIT_LOOP):
    port = Port(flows, refill_latency, cal_buckets, seed, desc_depth,
                bucket_depth, port_drain, backlog, jitter, credits, credit_loop)
    port.source_on = source
    start_flows(port, spacing_units)
    for _ in range(warmup):
        port.step()
    port.reset_counters()
    for _ in range(window):
        port.step()
    stats = port.stats
    slots = window // 2
    grants = stats["grants"]
    seconds = window * CORE_NS * 1e-9
    result = {
        "name": name,
        "grant_rate": grants / seconds / 1e6,
        "grants_per_slot": grants / slots,
        "drain_rate": stats["drained"] / seconds / 1e6,
        "starved": stats["starved"],
        "desc_busy": max(m.busy for m in port.desc) / window,
        "desc_mean": sum(m.busy for m in port.desc) / (4 * window),
        "bucket_busy": port.bucket.busy / window,
        "head_busy": port.head_bank.busy / window,
        "desc_queue": max(m.max_writes for m in port.desc),
        "bucket_queue": port.bucket.max_writes,
        "head_queue": port.head_bank.max_writes,
        "refused": sum(m.refused for m in port.desc) + port.bucket.refused + port.head_bank.refused,
        "max_reinsert": port.max_reinsert,
        "late": port.reinsert_late,
        "parked": stats["parked"] / max(grants, 1),
        "desc_per_grant": sum(m.busy for m in port.desc) / max(grants, 1),
        "bucket_per_grant": port.bucket.busy / max(grants, 1),
        "enq_overflow": port.enq_overflow,
        "max_in_flight": port.max_in_flight,
        "idle": stats["idle"],
        "source_behind": len(port.wanted),
        "stalls": {k[5:]: v for k, v in stats.items() if k.startswith("slot_") and k != "slot_grant"},
    }
    return result


def spread_flows(count, rng, winv_of, lengths_of):
    numbers = rng.sample(range(1024), count)
    return [Flow(n, winv_of(i), lengths_of(i)) for i, n in enumerate(numbers)]


def one_bank_flows(count, rng, winv_of, lengths_of):
    numbers = rng.sample([n for n in range(1024) if bank_of(n) == 0], count)
    return [Flow(n, winv_of(i), lengths_of(i)) for i, n in enumerate(numbers)]


EQUAL = (lambda i: 0x100, lambda i: [128])
MIXED = (lambda i: (0x40, 0x80, 0x100, 0x200)[i % 4],
         lambda i: [64, 128, 96, 128, 40, 128, 128, 112][i % 8:] + [64, 128, 96, 128, 40, 128, 128, 112][:i % 8])

# name, flow set, flows, weights and lengths, options, held to full rate
CASES = [
    ("sustained, equal weights", spread_flows, 64, EQUAL, {}, True),
    ("sustained, mixed weights", spread_flows, 64, MIXED, {}, True),
    ("sustained, R 160 to 224", spread_flows, 64, EQUAL, {"jitter": 64}, True),
    ("one flow per bucket", spread_flows, 64, (lambda i: 0x200, lambda i: [128]),
     {"spacing_units": 1024}, True),
    ("one bank, preloaded", one_bank_flows, 64, EQUAL, {"source": False, "backlog": 4000}, False),
    ("one bank, enqueues on", one_bank_flows, 64, EQUAL, {}, False),
    ("R 400, 100 flows", spread_flows, 100, EQUAL, {"refill_latency": 400}, False),
]


def build(case, seed):
    name, chooser, count, (winv_of, lengths_of), options, full = case
    return chooser(count, random.Random(seed), winv_of, lengths_of)


def main():
    parser = argparse.ArgumentParser(description="port_sched slot-level performance model")
    parser.add_argument("--window", type=int, default=30000, help="measured core cycles per case")
    parser.add_argument("--warmup", type=int, default=6000)
    parser.add_argument("--seeds", type=int, default=2)
    parser.add_argument("--desc-depth", type=int, default=8)
    parser.add_argument("--bucket-depth", type=int, default=6)
    parser.add_argument("--credits", type=int, default=RSP_CREDITS, help="response credits per lane")
    parser.add_argument("--credit-loop", type=int, default=CREDIT_LOOP,
                        help="cycles from a response at the pins to its credit back at the responder")
    args = parser.parse_args()
    depths = {"desc_depth": args.desc_depth, "bucket_depth": args.bucket_depth,
              "credits": args.credits, "credit_loop": args.credit_loop}
    failures = []
    started = time.time()

    # Size the write queues with unbounded queues at full rate
    print("Sizing write queues, unbounded, %d seeds" % args.seeds)
    largest = collections.Counter()
    for seed in range(1, args.seeds + 1):
        for case in CASES:
            if not case[5]:
                continue
            result = run_case(case[0], build(case, seed), args.warmup, args.window,
                              seed=seed, credits=args.credits, credit_loop=args.credit_loop,
                              **case[4])
            print("  seed %d  %-26s descriptor %2d  bucket %2d  head %2d" % (
                seed, case[0], result["desc_queue"], result["bucket_queue"], result["head_queue"]))
            for key in ("desc_queue", "bucket_queue", "head_queue"):
                largest[key] = max(largest[key], result[key])

    # Size the response credits for the credit loop, two ports per lane
    print("Sizing response credits, credit loop %d cycles" % args.credit_loop)
    needed = None
    case = CASES[0]
    for credits in range(4, 33, 4):
        result = run_case(case[0], build(case, 1), args.warmup, args.window, seed=1,
                          desc_depth=args.desc_depth, bucket_depth=args.bucket_depth,
                          credits=credits, credit_loop=args.credit_loop)
        print("  %2d credits  %6.1f M cells/s" % (credits, result["drain_rate"]))
        if result["drain_rate"] >= FULL_RATE - 0.5 and result["starved"] <= 2:
            needed = credits
            break
    if needed is None or needed > args.credits:
        failures.append("%d response credits at a %d-cycle loop hold the sustained workload below "
                        "full rate; %s are needed" % (args.credits, args.credit_loop,
                                                      needed or "more than 32"))

    # Measure rates with the chosen depths
    print("Running cases, write queues descriptor %d, bucket %d, %d credits" % (
        args.desc_depth, args.bucket_depth, args.credits))
    rows = []
    for seed in range(1, args.seeds + 1):
        for case in CASES:
            name, full = case[0], case[5]
            result = run_case(name, build(case, seed), args.warmup, args.window, seed=seed,
                              **depths, **case[4])
            result["seed"] = seed
            rows.append(result)
            print("  seed %d  %-26s %6.1f M grants/s" % (seed, name, result["grant_rate"]))
            if result["refused"] or result["enq_overflow"]:
                failures.append("%s, seed %d: %d writes refused, %d enqueue overflows" % (
                    name, seed, result["refused"], result["enq_overflow"]))
            if result["late"]:
                failures.append("%s, seed %d: %d reinsertions later than %d cycles" % (
                    name, seed, result["late"], REINSERT_LIMIT))
            if full:
                if result["drain_rate"] < FULL_RATE - 0.5 or result["starved"] > 2:
                    failures.append("%s, seed %d: port drained %.1f M cells/s, %d empty turns" % (
                        name, seed, result["drain_rate"], result["starved"]))
                if result["idle"]:
                    failures.append("%s, seed %d: %d flows ran dry" % (name, seed, result["idle"]))

    # Scheduler capacity with the port not draining
    print("Running capacity cases, port unlimited")
    capacity = []
    for case in CASES:
        result = run_case(case[0], build(case, 1), args.warmup, args.window, seed=1,
                          port_drain=False, **depths, **case[4])
        capacity.append(result)
        print("  %-26s %6.1f M grants/s" % (case[0], result["grant_rate"]))

    print()
    print("Largest write-queue occupancy, unbounded: descriptor %d, bucket %d, head %d" % (
        largest["desc_queue"], largest["bucket_queue"], largest["head_queue"]))
    print()
    print("%-26s %4s %7s %7s %6s %6s %6s %6s %6s %6s %8s" % (
        "case", "seed", "grants", "port", "desc/g", "bkt/g", "desc%", "bkt%", "park%",
        "reins", "queues"))
    for r in rows:
        print("%-26s %4d %7.1f %7.1f %6.2f %6.2f %6.1f %6.1f %6.1f %6d %2d/%d/%d" % (
            r["name"], r["seed"], r["grant_rate"], r["drain_rate"], r["desc_per_grant"],
            r["bucket_per_grant"], 100 * r["desc_busy"], 100 * r["bucket_busy"],
            100 * r["parked"], r["max_reinsert"], r["desc_queue"], r["bucket_queue"],
            r["head_queue"]))
    print()
    print("%-26s %7s %6s %6s %6s  %s" % ("port unlimited", "grants", "/slot", "desc%", "bkt%",
                                         "slots without a grant"))
    for r in capacity:
        stalls = ", ".join("%s %d" % item for item in sorted(r["stalls"].items()))
        print("%-26s %7.1f %6.3f %6.1f %6.1f  %s" % (
            r["name"], r["grant_rate"], r["grants_per_slot"], 100 * r["desc_busy"],
            100 * r["bucket_busy"], stalls or "none"))
    print()
    print("Model time %.1f s" % (time.time() - started))
    for line in failures:
        print("FAIL " + line)
    print("PERF MODEL %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
