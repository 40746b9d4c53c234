#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fred_perf.py
# Cycle-level throughput model of the redistributor
# ----------------------------------------------------------------------------

import argparse
import sys
from collections import deque

SOURCES = 4
DESTS = 4
QUEUE_DEPTH = 64
HEAD_DEPTH = 3
LANES = 4
EGRESS_CREDITS = 8
RESIDENT_TILES = 64
QUADS_PER_RUN = 256

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------


def table_dest(tile_y, tile_x):
    # interleave table at its reset value, entry i = i mod 4
    return (((tile_y & 7) << 3) | (tile_x & 7)) % 4


def slot_of(tile_y, tile_x, slot_bits):
    y_low = slot_bits - 3
    upper = [(tile_x >> (3 + i)) & 1 for i in range(9)]
    upper += [(tile_y >> (y_low + i)) & 1 for i in range(12 - y_low)]
    fold = 0
    for index, bit in enumerate(upper):
        fold ^= bit << (index % slot_bits)
    return (((tile_y & ((1 << y_low) - 1)) << 3) | (tile_x & 7)) ^ fold


# ----------------------------------------------------------------------------
# Workloads
# ----------------------------------------------------------------------------


class XorShift:
    """32-bit xorshift (13, 17, 5); draw(n) is the next value mod n."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def draw(self, n):
        return self.next() % n


class Workload:
    """Records per source in send order, tickets in issue order, stalls and
    credit turnaround."""

    def __init__(self):
        self.records = [[] for _ in range(SOURCES)]
        self.tickets = []
        self.runs = 0

    def stalled(self, source, cycle):
        return False

    def turnaround(self, dest):
        return 4


def add_run(workload, source, tile, seq, quads):
    for _ in range(quads):
        workload.records[source].append((False, tile, seq))
    workload.records[source].append((True, tile, seq))
    workload.runs += 1


def sustained_workload():
    workload = Workload()
    tiles = [(y, x) for y in range(4) for x in range(16)]
    for source in range(SOURCES):
        for seq in (source, source + 4):
            for tile in tiles:
                add_run(workload, source, tile, seq, QUADS_PER_RUN)
    for batch in range(2):
        for tile in tiles:
            for seq in range(4 * batch, 4 * batch + 4):
                workload.tickets.append((tile, seq))

    def stalled(source, cycle):
        return source == 1 and 6000 <= cycle < 6700

    workload.stalled = stalled
    return workload


# one slot of destination 0 at 64 and at 128 resident tiles
ALIAS_TILES = [(0, 0), (0, 36), (1, 64), (1, 100)]
RANDOM_SEED = 0x2545F491
RANDOM_RUNS = 2000


def random_workload():
    workload = Workload()
    draws = XorShift(RANDOM_SEED)
    batch = 0
    while workload.runs < RANDOM_RUNS:
        order = list(range(SOURCES))
        for i in range(SOURCES - 1, 0, -1):
            j = draws.draw(i + 1)
            order[i], order[j] = order[j], order[i]

        covered = {}
        for k in range(4):
            if workload.runs >= RANDOM_RUNS:
                break
            seq = 4 * batch + k
            count = 1 + draws.draw(6)
            tiles = []
            while len(tiles) < count:
                if draws.draw(8) == 0:
                    tile = ALIAS_TILES[draws.draw(len(ALIAS_TILES))]
                else:
                    tile = (draws.draw(16), draws.draw(16))
                if tile not in tiles:
                    tiles.append(tile)
            tiles.sort()
            tiles = tiles[:RANDOM_RUNS - workload.runs]
            for tile in tiles:
                add_run(workload, order[k], tile, seq, 1 + draws.draw(64))
                covered.setdefault(tile, []).append(seq)
        for tile in sorted(covered):
            for seq in covered[tile]:
                workload.tickets.append((tile, seq))
        batch += 1

    # Stall bursts, one draw sequence in cycle order for all sources
    stall_draws = XorShift(0x7F1FAECB)
    stall_until = [0] * SOURCES
    stall_cache = [[] for _ in range(SOURCES)]

    def stalled(source, cycle):
        while len(stall_cache[source]) <= cycle:
            now = len(stall_cache[0])
            for s in range(SOURCES):
                if now >= stall_until[s] and stall_draws.draw(50) == 0:
                    stall_until[s] = now + 1 + stall_draws.draw(10)
                stall_cache[s].append(now < stall_until[s])
        return stall_cache[source][cycle]

    credit_draws = [XorShift(RANDOM_SEED + 1 + d) for d in range(DESTS)]

    def turnaround(dest):
        return 1 + credit_draws[dest].draw(12)

    workload.stalled = stalled
    workload.turnaround = turnaround
    return workload


def idle_workload():
    workload = Workload()
    add_run(workload, 0, (0, 0), 0, 1)
    workload.tickets.append(((0, 0), 0))
    return workload


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------


class Block:

    def __init__(self, workload, crossbar="run", shared_slot=False,
                 skid_depth=2, input_buffers=0, resident_tiles=RESIDENT_TILES):
        self.workload = workload
        self.crossbar = crossbar
        self.skid_depth = skid_depth
        self.input_buffers = input_buffers
        self.cycle = 0
        slot_bits = resident_tiles.bit_length() - 1

        # records as (marker, tile, seq, dest, slot)
        self.mapping = {}
        tiles = {tile for records in workload.records for _, tile, _ in records}
        tiles |= {tile for tile, _ in workload.tickets}
        for tile in tiles:
            slot = 0 if shared_slot else slot_of(*tile, slot_bits)
            self.mapping[tile] = (table_dest(*tile), slot)

        # ingress
        self.sent = [0] * SOURCES
        self.transfer_cycle = [[] for _ in range(SOURCES)]
        self.skid = [deque() for _ in range(SOURCES)]
        self.request = [None] * SOURCES
        self.buffers = [[deque() for _ in range(DESTS)] for _ in range(SOURCES)]

        # crossbar
        # pointers reset so that source 0 has the first turn
        self.owner = [SOURCES - 1] * DESTS
        self.marker_granted = [True] * DESTS
        self.write = [None] * DESTS
        self.occupancy = [[0] * SOURCES for _ in range(DESTS)]

        # staging and head buffers
        self.stage = [[deque() for _ in range(SOURCES)] for _ in range(DESTS)]
        self.read_data = [[None] * SOURCES for _ in range(DESTS)]
        self.read_rr = [[0, 0] for _ in range(DESTS)]
        self.head = [[deque() for _ in range(SOURCES)] for _ in range(DESTS)]

        # scoreboard
        self.rings = [dict() for _ in range(DESTS)]
        self.lookup = [None] * DESTS
        self.lookup_rr = [0] * DESTS
        self.ticket_next = 0
        self.ticket_skid = deque()
        self.ticket_stage = None
        self.board_ticket = [None] * DESTS
        self.ticket_stall_cycles = 0

        # release and egress
        self.release_rr = [0] * DESTS
        self.credits = [EGRESS_CREDITS] * DESTS
        self.credit_due = [deque() for _ in range(DESTS)]
        self.quads_out = []
        self.first_out = None
        self.credit_wait = [0] * DESTS
        self.ticket_wait = [0] * DESTS

    def record(self, source, index):
        marker, tile, seq = self.workload.records[source][index]
        dest, slot = self.mapping[tile]
        return (marker, tile, seq, dest, slot)

    # ------------------------------------------------------------------------
    # Requests: the request register, or with input buffers the oldest
    # record of each destination's buffer
    # ------------------------------------------------------------------------

    def requests(self, source):
        if self.input_buffers:
            return [(d, self.buffers[source][d][0]) for d in range(DESTS)
                    if self.buffers[source][d]]
        if self.request[source] is None:
            return []
        return [(self.request[source][3], self.request[source])]

    def step(self):
        cycle = self.cycle
        youngest = [[head[-1][1] if head else None for head in heads]
                    for heads in self.head]

        # Credits taken by the counter at this cycle's start
        for d in range(DESTS):
            due = self.credit_due[d]
            while due and due[0] <= cycle:
                due.popleft()
                self.credits[d] = min(self.credits[d] + 1, EGRESS_CREDITS)

        # Release decision
        released = [None] * DESTS
        for d in range(DESTS):
            ring_of = self.rings[d]
            credit = self.credits[d] > 0
            waiting_ticket = False
            for i in range(SOURCES):
                q = (self.release_rr[d] + i) % SOURCES
                head = self.head[d][q]
                if not head or not head[0][1]:
                    continue
                rec = head[0][0]
                ring = ring_of.get(rec[4])
                if not ring or ring[0] != rec[2]:
                    waiting_ticket = True
                    continue
                if not credit:
                    self.credit_wait[d] += 1
                    break
                released[d] = q
                break
            if released[d] is None and waiting_ticket:
                self.ticket_wait[d] += 1

        # Ticket inserts, one board register per destination, against the
        # registered count
        inserts = [None] * DESTS
        for d in range(DESTS):
            if self.board_ticket[d] is not None:
                slot, seq = self.board_ticket[d]
                if len(self.rings[d].get(slot, ())) < LANES:
                    inserts[d] = (slot, seq)
        board_free = [ticket is None for ticket in self.board_ticket]
        passed = False
        if self.ticket_stage is not None:
            dest = self.mapping[self.ticket_stage[0]][0]
            if board_free[dest]:
                passed = True
            else:
                self.ticket_stall_cycles += 1

        # Lookups, one per destination: waiting entries first (oldest first
        # within a queue, round robin across queues), then records being
        # read, pair 0 first. A lookup that meets an insert of its slot
        # delivers nothing and is issued again.
        issue = [None] * DESTS
        inherit = [[False] * SOURCES for _ in range(DESTS)]
        for d in range(DESTS):
            in_flight = self.lookup[d][0] if self.lookup[d] and not self.lookup[d][1] else None
            for q in range(SOURCES):
                data = self.read_data[d][q]
                head = self.head[d][q]
                if data is not None and head and head[-1][0][4] == data[4]:
                    inherit[d][q] = True
            slot = None
            for i in range(SOURCES):
                q = (self.lookup_rr[d] + i) % SOURCES
                for rec, valid in self.head[d][q]:
                    if not valid and rec[4] != in_flight:
                        slot = rec[4]
                        self.lookup_rr[d] = (q + 1) % SOURCES
                        break
                if slot is not None:
                    break
            if slot is None:
                for q in range(SOURCES):
                    data = self.read_data[d][q]
                    if data is not None and not inherit[d][q] and data[4] != in_flight:
                        slot = data[4]
                        break
            if slot is not None:
                void = inserts[d] is not None and inserts[d][0] == slot
                issue[d] = (slot, void)

        # Prefetch reads, one per macro pair
        reads = [[False] * SOURCES for _ in range(DESTS)]
        for d in range(DESTS):
            for pair in range(2):
                for i in range(2):
                    q = 2 * pair + (self.read_rr[d][pair] + i) % 2
                    outstanding = len(self.head[d][q])
                    if self.read_data[d][q] is not None:
                        outstanding += 1
                    if self.stage[d][q] and outstanding < HEAD_DEPTH:
                        reads[d][q] = True
                        self.read_rr[d][pair] = (q - 2 * pair + 1) % 2
                        break

        # Crossbar grants
        requesting = [dict() for _ in range(DESTS)]
        for s in range(SOURCES):
            for d, rec in self.requests(s):
                if self.occupancy[d][s] < QUEUE_DEPTH:
                    requesting[d][s] = rec
        grants = [None] * DESTS
        taken = [False] * SOURCES
        for d in range(DESTS):
            owner = self.owner[d]
            if self.crossbar == "run" and owner in requesting[d] \
                    and not self.marker_granted[d] and not taken[owner]:
                grants[d] = owner
            else:
                for i in range(1, SOURCES + 1):
                    s = (owner + i) % SOURCES
                    if s in requesting[d] and not taken[s]:
                        grants[d] = s
                        break
            if grants[d] is not None:
                s = grants[d]
                taken[s] = True
                self.owner[d] = s
                self.marker_granted[d] = requesting[d][s][0]

        # Ingress transfers, with ready registered from the skid occupancy
        transfers = [False] * SOURCES
        for s in range(SOURCES):
            if self.sent[s] < len(self.workload.records[s]) \
                    and not self.workload.stalled(s, cycle) \
                    and len(self.skid[s]) < self.skid_depth:
                transfers[s] = True

        # Ticket source: offers every cycle, skid of two
        ticket_transfer = self.ticket_next < len(self.workload.tickets) \
            and len(self.ticket_skid) < 2

        # -------------------------------------------------------------------
        # Edge
        # -------------------------------------------------------------------

        delivered = [lookup[0] if lookup and not lookup[1] else None
                     for lookup in self.lookup]

        for d in range(DESTS):
            q = released[d]
            if q is not None:
                rec = self.head[d][q].popleft()[0]
                self.release_rr[d] = (q + 1) % SOURCES
                self.credits[d] -= 1
                on_wire = cycle + 1
                self.credit_due[d].append(on_wire + self.workload.turnaround(d) + 2)
                if rec[0]:
                    self.rings[d][rec[4]].popleft()
                else:
                    self.quads_out.append(on_wire)
                    if self.first_out is None:
                        self.first_out = on_wire
        for d in range(DESTS):
            if inserts[d] is not None:
                slot, seq = inserts[d]
                self.rings[d].setdefault(slot, deque()).append(seq)
                self.board_ticket[d] = None

        for d in range(DESTS):
            for q in range(SOURCES):
                head = self.head[d][q]
                data = self.read_data[d][q]
                if data is not None:
                    # youngest at the start of the cycle, popped or not
                    head.append([data, inherit[d][q] and youngest[d][q]])
                if delivered[d] is not None:
                    for entry in head:
                        if not entry[1] and entry[0][4] == delivered[d]:
                            entry[1] = True
                if len(head) > HEAD_DEPTH:
                    raise RuntimeError("head buffer overflow")
            self.lookup[d] = issue[d]

        for d in range(DESTS):
            for q in range(SOURCES):
                if reads[d][q]:
                    self.read_data[d][q] = self.stage[d][q].popleft()
                    self.occupancy[d][q] -= 1
                else:
                    self.read_data[d][q] = None
            if self.write[d] is not None:
                s, rec = self.write[d]
                self.stage[d][s].append(rec)
            self.write[d] = None
            if grants[d] is not None:
                s = grants[d]
                rec = requesting[d][s]
                self.write[d] = (s, rec)
                self.occupancy[d][s] += 1
                if self.input_buffers:
                    self.buffers[s][d].popleft()

        for s in range(SOURCES):
            if self.input_buffers:
                # one record a cycle from the skid into its destination buffer
                if self.skid[s]:
                    rec = self.skid[s][0]
                    if len(self.buffers[s][rec[3]]) < self.input_buffers:
                        self.buffers[s][rec[3]].append(self.skid[s].popleft())
            elif self.request[s] is None or taken[s]:
                self.request[s] = self.skid[s].popleft() if self.skid[s] else None
            if transfers[s]:
                self.skid[s].append(self.record(s, self.sent[s]))
                self.transfer_cycle[s].append(cycle)
                self.sent[s] += 1

        # a board register takes a ticket only when free at the cycle start
        if passed:
            tile, seq = self.ticket_stage
            dest, slot = self.mapping[tile]
            self.board_ticket[dest] = (slot, seq)
        if passed or self.ticket_stage is None:
            self.ticket_stage = self.ticket_skid.popleft() if self.ticket_skid else None
        if ticket_transfer:
            self.ticket_skid.append(self.workload.tickets[self.ticket_next])
            self.ticket_next += 1

        self.cycle += 1

    def run(self, quads, patience=20000):
        while len(self.quads_out) < quads:
            self.step()
            last = self.quads_out[-1] if self.quads_out else 0
            if self.cycle - last > patience:
                raise RuntimeError("no quad out for %d cycles, %d of %d out"
                                   % (patience, len(self.quads_out), quads))


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------


def steady_rate(out_cycles):
    total = len(out_cycles)
    ordered = sorted(out_cycles)
    first = ordered[(total + 9) // 10 - 1]
    last = ordered[(9 * total + 9) // 10 - 1]
    between = sum(1 for c in ordered if first < c <= last)
    return between / (last - first), first, last


def main():
    parser = argparse.ArgumentParser(description="Throughput model")
    parser.add_argument("--workload", choices=("sustained", "random", "idle"),
                        required=True)
    parser.add_argument("--crossbar", choices=("run", "record"), default="run")
    parser.add_argument("--shared-slot", action="store_true")
    parser.add_argument("--skid", type=int, default=2)
    parser.add_argument("--input-buffers", type=int, default=0)
    parser.add_argument("--resident-tiles", type=int, choices=(64, 128),
                        default=RESIDENT_TILES)
    parser.add_argument("--require", type=float)
    args = parser.parse_args()

    workload = {"sustained": sustained_workload, "random": random_workload,
                "idle": idle_workload}[args.workload]()
    block = Block(workload, crossbar=args.crossbar, shared_slot=args.shared_slot,
                  skid_depth=args.skid, input_buffers=args.input_buffers,
                  resident_tiles=args.resident_tiles)
    quads = sum(1 for records in workload.records for r in records if not r[0])

    print("workload %s, crossbar %s, slots %s, resident tiles %d, skid %d, "
          "input buffers %d" % (args.workload, args.crossbar,
                                "shared" if args.shared_slot else "folded",
                                args.resident_tiles, args.skid,
                                args.input_buffers))
    print("records %d, quads %d, runs %d, tickets %d"
          % (sum(len(r) for r in workload.records), quads, workload.runs,
             len(workload.tickets)))
    block.run(quads)

    if args.workload == "idle":
        latency = block.first_out - (block.transfer_cycle[0][0] + 1)
        print("FIGURE idle_latency_cycles %d" % latency)
        return 0

    rate, first, last = steady_rate(block.quads_out)
    print("cycles %d, 10%% of quads out in cycle %d, 90%% in cycle %d"
          % (block.cycle, first, last))
    print("ticket stall cycles %d" % block.ticket_stall_cycles)
    for d in range(DESTS):
        print("destination %d: cycles waiting for a ticket %d, for a credit %d"
              % (d, block.ticket_wait[d], block.credit_wait[d]))
    print("FIGURE quads_per_cycle %.3f" % rate)
    if args.require is not None and rate < args.require:
        print("quads_per_cycle %.3f is below %.2f" % (rate, args.require))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
