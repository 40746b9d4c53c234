================================================
Models of ordering, release and throughput
================================================

1 Runs
======

The ordering protocol and the release pipeline were checked in Murphi with
rumur 2025.02.02 before the scoreboard and release RTL, and the throughput of
the architecture was measured with the cycle-level model. Every case ran from
``make model`` on 4 threads (cases that must fail on 1 thread, so that their
traces repeat), with the verifiers compiled at ``-O2 -mcx16``. The whole
target took 11 min 19 s. The cases and their results are listed below.

.. table:: Murphi cases

   =============================== ========== ======== =====================================
   Case                            States     Time     Result
   =============================== ========== ======== =====================================
   protocol                        12,174,669 219 s    pass, with liveness
   protocol-rule3-dropped          263,623    2 s      fails as expected: run out of ticket
                                                       order in its tile
   protocol-rule4-dropped          123,678    0 s      fails as expected: run out of ticket
                                                       order in its tile
   protocol-case-a                 276        0 s      pass
   protocol-case-a-rule4-dropped   108        0 s      fails as expected: deadlock
   protocol-case-b                 186        0 s      pass
   protocol-case-b-rule3-dropped   908        0 s      fails as expected: deadlock
   pipeline                        2,031,477  196 s    pass, with liveness
   pipeline-shared-read            2,009,741  34 s     pass, liveness not checked
   pipeline-masked-macro           1,162,377  18 s     pass, liveness and cover not checked
   pipeline-lookup-meets-insert    34,484     1 s      fails as expected: copy not equal to
                                                       its slot
   pipeline-no-forwarding          13,682     0 s      fails as expected: copy not equal to
                                                       its slot
   pipeline-single-run             112        0 s      pass (one record per cycle, latency 7)
   pipeline-single-run-two-entries 8          0 s      fails as expected: single run lost a
                                                       release cycle
   =============================== ========== ======== =====================================

The protocol model has two sources, two destinations (tiles A and B share the
one slot of destination 0, tile C owns destination 1), rings of two tickets,
queues of two records, one credit per port, runs of one quad and a marker,
and every workload of up to four tickets over three primitives that keeps
interface rules 1 to 5. It checks ownership (right destination, each record
once), data, order (per tile in ticket order, per run in source order, marker
last), unexpected messages (a flit with no adapter buffer, a credit beyond
the limit), a stuck state other than the end, and that the end stays
reachable from every state (liveness).

The pipeline model is one destination, cycle by cycle, with two queues, tiles
A and B on slot 0 and tile C on slot 1, rings of two, head buffers of 3 and
every workload of up to three tickets over two primitives. The crossbar
grant, the ticket arrival and the egress credit are chosen freely in every
cycle. It checks at every state that each valid copy equals its slot and that
the slot registers equal a reference ring, that records leave in ticket and
source order with nothing lost or doubled, that the staging macro is never
written at an unread location, that no stale or unknown ticket lane is read,
and that the end stays reachable. Twelve cover points (ticket stalled by a
full slot, insert and retire on one slot in one cycle, insert or retire while
a lookup of the slot is in flight, lookup meeting an insert of its slot,
inheritance from a waiting entry, a grant held back by a full queue and
others) must each be hit, or the run fails. The single-run case streams one
run of 10 quads from one queue with its ticket present.

2 Findings
==========

2.1 Rules 3 and 4
-----------------

The release compares sequences only, so a run of another tile in the same
slot with the same sequence matches the oldest ticket. Dropping either rule
gives a four-step counterexample at once, and cases C1 and C2 of the design
review reproduce as deadlocks. Each trace is below, in the small labels of
the model (primitives 0 and 1 stand for 0 and 4 in C1, and for 4 and 5 in
C2).

.. table:: Counterexamples of the protocol model

   ======================= ================================================================
   Case                    Steps
   ======================= ================================================================
   rule 3 dropped          Tickets A1 (source 1), B0 (source 1), B1 (source 0). A1 is
                           inserted. Source 0 sends the quad of B1, which matches A1 by
                           sequence and leaves before any record of B0.
   rule 4 dropped          Tickets B1 (source 1), A0 (source 0), A1 (source 1). Source 1
                           draws primitive 1 over A, then B. B1 is inserted, the quad of
                           A1 matches it and leaves before A0.
   C1, rule 4 dropped      Source 0 draws primitives 0 and 1 over A and B. Tickets A0, A1,
                           B0, B1, sent as A0, B0, A1, B1. A0 and A1 fill the ring, A0's run
                           leaves and retires A0, B0 is inserted. The head of source 0 is B0
                           against the oldest ticket A1, and A1 is behind it: deadlock.
   C2, rule 3 dropped      Source 0 draws A of primitive 0 and A of primitive 1, source 1
                           draws B of primitive 0. Ring A0, A1, with B0 waiting. B0's quad
                           and marker match A0 and leave, and the marker retires A0. B0 is
                           inserted, and A0's quad waits against A1: deadlock.
   ======================= ================================================================

With both rules kept, the same workloads complete (cases protocol-case-a and
protocol-case-b), and no workload of the model fails.

2.2 A lookup that meets an insert of its slot
---------------------------------------------

The stated lookup forwards only the lane that an insert writes at the
lookup's macro read. The project's macro model returns the whole word unknown
on a read during write, so the other lanes of the copy are lost. The model
found it with two tickets of one tile (case pipeline-lookup-meets-insert):

.. table:: Lookup meeting an insert of its slot, by cycle of the model

   ====== ===============================================================
   Cycle  Step
   ====== ===============================================================
   1      quad of A0 granted, ticket A0 into the board register
   2      marker of A0 granted, A0 inserted in lane 0, quad written
   3      staging read of the quad, ticket A1 into the board register
   4      lookup of slot X issued from the read data, A1 inserted in
          lane 1 at the same edge as the lookup's macro read
   5      copy delivered: lane 0 unknown, lane 1 = 1, pointer 0, count 2
   ====== ===============================================================

The quad would then compare against an unknown lane 0. The specification
now repeats such a lookup (it delivers nothing, and its entries issue it
again in the next cycle), which the main case models and passes, at one
cycle of delay in that coincidence only. A macro that keeps its unwritten
bits on a read during write would also pass (case pipeline-masked-macro),
but the macro model does not promise it. As a testbench case: a quad and
ticket A0 transferred together on an idle block, and a second ticket of the
same slot transferred two cycles later. The existing sweep of a single
ticket around its quad does not cover it, because the loss needs a lane that
was written before.

2.3 Forwarding and head depth
-----------------------------

Without forwarding, a lookup issued in cycle 4 reads count 0, the quad's
ticket is inserted in cycle 5, and the copy keeps count 0 for good (case
pipeline-no-forwarding). This is finding R2 of the design review, and the
stated forwarding and sampling at delivery remove it. With head buffers of
3, one run streams at one record per cycle from its first release in cycle
6 (egress register at edge 7, so the idle latency is 7). With 2 entries it
releases in cycles 6 and 7 and loses cycle 8, as R1 of the design review
predicts. The same case also shows that the queue needs at least three
records of room to stream, because the room count includes the write
register. A queue of two loses release cycles.

3 Throughput
============

The throughput model runs the two workloads of the workload datasheet on the
architecture as specified (RESIDENT_TILES = 64, one ticket every two cycles
per board, lookups repeated when they meet an insert). Its figures are given
below.

.. table:: Figures of the throughput model

   ========================================= ================= ==========
   Run                                       quads_per_cycle   Target
   ========================================= ================= ==========
   Sustained, run-granular crossbar          3.861             3.7
   Sustained, per-record round robin         2.278
   Random                                    1.724
   Random, every tile on slot 0              1.606
   Idle latency                              7 cycles          8
   ========================================= ================= ==========

The sustained figure holds 3.96 to 3.98 quads per cycle in 500-cycle windows
outside the stall. The 700-cycle stall of source 1 lowers the windows to 2.41
and 1.17, and they are back at 3.79 within 1,500 cycles. The per-record round
robin locks the colliding sources together, and the windows stay between 1.8
and 2.6 for the rest of the run, which is R4 of the design review. No change is proposed, because the
sustained figure is above 3.7. For reference, a skid buffer of 4 gives 3.861
and per-destination input buffers of two records 3.717, so neither helps. The
random figure is bounded by the adapters, whose turnaround of up to 12 cycles
exceeds the 8 credits (every destination waits 8,000 to 14,000 cycles for a
credit, and 8,000 to 9,000 for a ticket), and a forced shared slot costs 7%
there. With RESIDENT_TILES = 128
the figures are 3.861 and 1.733.

4 Decisions
===========

The rules leave the following open. Each was decided as stated here, and the
models hold to it.

#. A lookup whose macro read meets an insert of its slot delivers nothing and
   does not count as holding its slot, so its entries issue it again in the
   next cycle.
#. Lookup arbitration follows the specification: waiting entries first,
   oldest first in a queue and round robin across queues (the pointer moves
   past the winning queue), then records being read, pair 0 first.
#. Queue room counts the record in the write register and every record
   written and not yet read. It is released at the staging read, not at the
   release, so the head buffer and the read in flight lie outside the 64.
#. The crossbar pointer resets to source 0 first.
#. An insert or retire updates a copy from the copy's own pointer and count.
   The model checks that this equals the slot, so an implementation that
   copies the slot registers instead is equally correct.
#. Lanes outside the ring are never read, so the ticket macro needs no reset.
   The model starts with the macro unknown and retired lanes unknown.
#. Sequences are compared for equality only, so rule 1 matters to the sources
   but not to the block. A slot must not hold two outstanding tickets 65,536
   primitives apart, which the models do not reach.
#. The workloads: the xorshift generator, its seeds and draw order, the
   payload rule, markers with zero payload, the quad order within a run, the
   stall bursts, the credit turnaround counted from the cycle of
   ``qout{d}_valid``, the aliasing set, the cut of the random workload at
   2,000 runs, and the rounding of the 10% and 90% points are fixed in the
   workload datasheet. The forced shared slot puts every tile of a
   destination into slot 0.
#. The ticket path of the throughput model is a 2-entry skid buffer, a
   broadcast register and one board register per destination, so a ticket
   is inserted at the third edge after its transfer at the earliest.

5 Not checked
=============

The models run at their smallest colliding size: two queues instead of
four, rings of two instead of four, one or two credits, sequences of two or
three values. The pipeline model was cut from four tickets to three, because
four tickets gave more than 12 million states and had not finished exploring
after five minutes. The shared read port and the masked macro run without
liveness, and the masked macro without cover points, since two lookups in
one cycle do not arise there at this size. Neither model covers resets, the
AHB port, the destination enable or the release throttle of the late change.
The throughput model is not the RTL, and its figures are estimates until the
testbench measures the sustained workload on it.
