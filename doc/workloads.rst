======================
Sherman-FRED workloads
======================

Three workloads measure the throughput of the block. The sustained workload is
the throughput target of the specification (at least 3.6 egress quads per
cycle) and holds every source busy on tiles spread over the four dies. The
throttled workload is the sustained workload under the release throttle of
``fred_eco`` and ``fred_metal``. The random workload mixes small primitives,
aliasing slots, source stalls and slow adapters, and reports its figure without
a target. The testbench and the throughput model run the sustained workload
with the same records, and with the same timing apart from the departures of
section 1.4; the throughput model ignores the payload, and the testbench draws
its own (section 1.3). The testbench alone runs the throttled workload, and the
throughput model alone runs the random workload; the testbench's own random run
draws other traffic and is not this workload.

1 Common rules
==============

1.1 Mapping
-----------

The interleave table holds its reset value (entry i = i mod 4), so the
destination of a tile is tile_x mod 4. Slots follow RESIDENT_TILES as set in
the specification (64). Every record field and every ticket field is as given
in the interface datasheet.

1.2 Generator
-------------

Every random choice comes from a 32-bit xorshift generator. One step replaces
the state x by x XOR (x << 13), then by x XOR (x >> 17), then by
x XOR (x << 5), all modulo 2^32. draw(n) takes one step and returns the new
state mod n. Each workload names the seed of every generator it uses, and
draws are taken in exactly the order given.

1.3 Records
-----------

A run of n quads is sent as its quads followed by its marker. Quad i of a run
(i = 0 to n-1) has quad_y = i div 16 and quad_x = i mod 16. The payload of
each quad takes three draws from the payload generator of its source, seeded
0x9E3779B9 + s for source s and stepped in send order: coverage is bits 15:0
of the first draw (0x0001 where those bits are zero), depth is the second
draw and the attribute handle is bits 30:0 of the third. A marker carries its
tile and sequence, and its quad position, coverage, depth and attribute
handle are zero.

The testbench does not follow this payload rule. It draws the coverage and
depth of every record, and the quad position of every marker, from one
generator of its own, and gives each record the next attribute handle, so its
markers carry payload, which the block passes through unchanged (interface
datasheet, section 4). The payload changes no timing, and the throughput model
ignores it.

1.4 Interfaces
--------------

Cycle 0 is the first cycle after configuration. A source that offers a
record holds ``qin{s}_valid`` high with that record until the transfer, and
offers its next record in the cycle after. The ticket source offers its next
ticket in every cycle, so it waits only while ``tkt_ready`` is low. An adapter
that sees ``qout{d}_valid`` high in cycle c returns that credit by holding
``qout{d}_credit`` high in cycle c + T, with T given by the workload. An
adapter returns at most one credit per cycle, and a return due in a cycle that
already holds one moves to the next free cycle. Every destination is enabled.

The throughput model departs from two of these rules. A source that stalls
transfers nothing in the stalled cycles, not even a record that it offered
before the stall and that was not yet taken, and credit returns due in one
cycle all count in that cycle.

2 Sustained workload
====================

The screen is 16 by 4 tiles (tile_x 0 to 15, tile_y 0 to 3), walked row by
row, so tile t = 16 * tile_y + tile_x. Consecutive tiles go to consecutive
dies, and each die owns 16 tiles with distinct slots. Eight primitives cover
the whole screen. The primitives, their sources and their runs are given
below.

.. table:: Primitives of the sustained workload

   ============= ========== ======================================= ==========
   Sequence      Source     Tiles, in this order                    Run
   ============= ========== ======================================= ==========
   k = 0 to 7    k mod 4    all 64 in walk order                    256 quads
                                                                    and marker
   ============= ========== ======================================= ==========

Each source sends its two primitives in sequence order (source s sends
primitive s over all tiles, then primitive s + 4), which gives 32,896 records
a source and 131,072 quads in all. The tickets come in two batches of four
primitives, each issued tile by tile as listed below, 512 tickets in all.

.. table:: Ticket order of the sustained workload

   ====== ============ =============================================
   Batch  Primitives   Order
   ====== ============ =============================================
   0      0 to 3       tile 0: 0, 1, 2, 3, then tile 1: 0, 1, 2, 3,
                       and so on to tile 63
   1      4 to 7       the same, with 4, 5, 6, 7
   ====== ============ =============================================

The timing of the sources and adapters is as follows.

.. table:: Timing of the sustained workload

   ====================== ==================================================
   Interface              Behaviour
   ====================== ==================================================
   Sources 0, 2, 3        offer a record in every cycle from cycle 0
   Source 1               the same, except that source 1 offers no new
                          record in cycles 6000 to 6699
   Ticket source          offers a ticket in every cycle from cycle 0
   Adapters               T = 4 for every flit
   ====================== ==================================================

2.1 Throttled workload
----------------------

The throttled workload is the sustained workload, as the testbench runs it in
its throttle test (``test=throttle``) of ``fred_eco`` and ``fred_metal``, with
the changes below.

* Every run has 128 quads and its marker, so the workload holds 65,536
  quads.
* The primitives carry the sequences 100 to 107 in place of 0 to 7, with
  sources, tiles and ticket order unchanged.
* Source 1 does not stall: every source offers a record in every cycle.
* THROTTLE is written to 0x08080808 (LIMIT_d = 8 at every destination) before
  the first record, and the write has completed on the control port before
  any record or ticket is offered.

The test runs two other throttle cases first and waits until their records have
left, without a reset in between, so the windows of the interface datasheet
(section 13.2) count from the core reset at the start of the test. The adapters
return every credit with T = 4, as in the sustained workload.

The figure ``throttled_quads_per_cycle`` takes c10 and c90 as in section 4,
with Q = 65,536. It is the number of quads sent on the four ports together in
the whole windows from the window after the one that holds c10 to the window
before the one that holds c90, divided by 16 for each such window. The
testbench requires a figure of 1.9 to 2.0, the throttle's limit of 8 quads per
window at four destinations less 5%.

3 Random workload
=================

The structure generator is seeded 0x2545F491. Primitives are built batch by
batch (batch b holds sequences 4b to 4b+3) until 2,000 runs exist. For each
batch, draws are taken in this order:

1. The sources: start from the list (0, 1, 2, 3) and, for i = 3 down to 1,
   swap entries i and draw(i + 1). Primitive 4b + k is drawn by entry k.
2. For each primitive of the batch in sequence order, the tile count
   1 + draw(6), then tiles until that many distinct ones are found. A tile is
   taken from the aliasing set when draw(8) is 0, as entry draw(4) of that
   set, and else as tile_y = draw(16) followed by tile_x = draw(16). A tile
   already chosen for the primitive is dropped, with its draws spent.
3. The tiles of the primitive are sorted in walk order (tile_y, then tile_x)
   and cut so that no more than 2,000 runs exist in all. Each then gets its
   quad count 1 + draw(64), in walk order.

No further primitive is built once 2,000 runs exist, so the last batch can
hold fewer than four. The tiles of the aliasing set all belong to
destination 0 and share its slot 0, at 64 and at 128 resident tiles alike.
At 64 resident tiles the screen itself also holds pairs that share a slot
(tile_y and tile_y XOR 9 in the same column).

.. table:: Aliasing set

   ===== ======= =======
   Entry tile_y  tile_x
   ===== ======= =======
   0     0       0
   1     0       36
   2     1       64
   3     1       100
   ===== ======= =======

Each source sends its primitives in sequence order, each over its tiles in
walk order. The tickets of a batch are issued tile by tile, over the tiles
that the batch covers in walk order, each tile with the batch's primitives
that cover it in sequence order. The stalls and the credit returns come
from generators of their own, as given below.

.. table:: Timing of the random workload

   ====================== ==================================================
   Interface              Behaviour
   ====================== ==================================================
   Sources                one stall generator seeded 0x7F1FAECB. In every
                          cycle from 0, for sources 0 to 3 in turn, a source
                          that is not in a burst draws draw(50), and a 0
                          starts a burst of 1 + draw(10) cycles that begins
                          in that cycle. A source offers no new record
                          during a burst. About 10% of cycles are stalled.
   Ticket source          offers a ticket in every cycle from cycle 0
   Adapter d              a generator seeded 0x2545F492 + d. Its flits
                          (quads and markers) take T = 1 + draw(12) each, in
                          the order in which they leave.
   ====================== ==================================================

The generator gives 563 primitives in 141 batches, 2,000 runs and 2,000
tickets, and 65,934 quads in 67,934 records (17,892, 16,162, 17,530 and
16,350 records from sources 0 to 3). 253 runs fall on the aliasing set.

4 Figures
=========

A quad counts as sent in the cycle in which its ``qout{d}_valid`` is high.
Markers are not counted. With Q quads in the workload, c10 is the first cycle
by which ceil(Q / 10) quads have been sent on the four ports together, and
c90 the first cycle by which ceil(9Q / 10) have. The figure
``quads_per_cycle`` is the number of quads sent in cycles c10 + 1 to c90,
divided by c90 - c10.

The idle latency is measured with one run of one quad and its marker from
source 0 on tile (0, 0), with its ticket offered in the same cycle. It is the
number of cycles from the edge at which the quad is transferred on ``qin0``
to the first cycle in which ``qout0_valid`` is high.
