======================
Sherman-FRED workloads
======================

Two workloads measure the throughput of the block. The sustained workload is
the throughput target of the specification (at least 3.6 egress quads per
cycle) and holds every source busy on tiles spread over the four dies. The
random workload mixes small primitives, aliasing slots, source stalls and
slow adapters, and reports its figure without a target. Both are defined
here so that the testbench and the throughput model produce the same
traffic (the throughput model ignores the payload).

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

1.4 Interfaces
--------------

Cycle 0 is the first cycle after configuration. A source that offers a
record holds ``qin{s}_valid`` high with that record until the transfer, and
offers its next record in the cycle after. The ticket source offers its next
ticket in every cycle, so it waits only while ``tkt_ready`` is low. An adapter
that sees ``qout{d}_valid`` high in cycle c returns that credit by holding
``qout{d}_credit`` high in cycle c + T, with T given by the workload. Every
destination is enabled.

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
   Source 1               the same, except that ``qin1_valid`` is low in
                          cycles 6000 to 6699
   Ticket source          offers a ticket in every cycle from cycle 0
   Adapters               T = 4 for every flit
   ====================== ==================================================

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
(tile_y and tile_y + 9 in the same column).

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
                          in that cycle. ``qin{s}_valid`` is low during a
                          burst. About 10% of cycles are stalled.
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
