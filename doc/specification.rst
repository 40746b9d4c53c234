=====================================
Sherman-FRED fragment redistributor
=====================================

1 Design
========

The RTL is frozen at commit beda6db. Later changes of function, such as the
release throttle, are made as ECOs on the routed database of this design.

Sherman-FRED sits on the raster die of a multi-die GPU, between four fine
rasterizers (sources 0 to 3) and four die-to-die adapters (destinations 0 to
3). It switches 128-bit quad records through a 4x4 crossbar into a staging
queue per source at each destination, and it releases each queue head only
when the head's primitive is the oldest ticketed primitive of its tile. The
ports, formats, registers and the rules that sources must keep are given in
the interface datasheet. This document gives the implementation: the units,
the pipeline, the memories, the clocking, the floorplan and the sizes and
margins from which they were chosen.

The block is built flat in ASAP7 at 1.125 GHz. Two sign-off levels exist.
``fred`` is the design as frozen, and ``fred_eco`` adds the release throttle
as an ECO on the routed ``fred`` database.

2 Units
=======

The RTL has one module per file. The units and their copies are listed below.

.. table:: Units

   ================ ====== ============================================================
   Module           Copies Function
   ================ ====== ============================================================
   fred             1      top, reset synchronizers and fan-out, unit wiring
   fred_ingress     4      2-entry skid buffer, table lookup, request register
   fred_xbar        1      run-granular round robin per destination, 4:1 record select
   fred_stage       4      write register, four 64-record queues in two macro pairs,
                           pointers, prefetch reads
   fred_board       4      ticket macro, slot pointer and count registers, insert,
                           retire, lookup with forwarding
   fred_release     4      3-entry head buffers with ticket copies, sequence compare,
                           4-way round robin, pop, retire
   fred_egress      4      egress register, credit register and counter
   fred_ticket      1      ticket skid buffer, table lookup, broadcast register
   fred_ahb         1      AHB-Lite slave (clk_fabric)
   fred_bridge      1      four-phase request and acknowledge between the clocks
   fred_regs        1      CTRL, STATUS, interleave table, counters
   fred_sram_1r1w   20     wrapper of the 128x64 one-read one-write macro
   fred_clock_gate  many   wrapper of the integrated clock gate ICGx1
   fred_sync        many   two-stage synchronizer
   ================ ====== ============================================================

The macro is ``fakeregfile_128x64`` (128 words of 64 bits, separate read and
write ports, bit write mask, enables active high, both ports on clk_core). The
project keeps its own simulation model of it, because the kit's model has
other ports. A read of the word written at the same edge returns unknown data
in that model, and no function uses it: the scoreboard forwards the write.

3 Pipeline
==========

The path of a record without contention is given below, by clk_core edge after
the ingress transfer at edge 0.

.. table:: Register stages of an idle record

   ===== ============================================ ==========================
   Edge  Stage                                        Where
   ===== ============================================ ==========================
   0     record in the skid buffer                    south band
   1     request register, destination looked up      south band
   2     write register at the destination            pair channel
   3     staging macro write                          staging macros
   4     staging macro read of the queue head         staging macros
   5     head buffer load, scoreboard lookup read     release region
   6     ticket copy delivered                        release region
   7     egress register, ``qout{d}_valid`` high      north band
   ===== ============================================ ==========================

The slot of a queued record is known only once the staging read returns it, so
the lookup is issued from the read data in the cycle before edge 5 and its
result arrives at edge 6. The idle latency is therefore 7 cycles against the
limit of 8. A record whose slot equals that of the entry ahead of it inherits
that entry's copy at edge 5 and could leave at edge 6.

4 Staging and ordering
======================

4.1 Queues
----------

Each destination has a queue of 64 records for each source. Pair 0 holds the
queues of sources 0 and 1 and pair 1 those of sources 2 and 3, at address
{source bit, index[5:0]}. In each pair one macro stores record bits 63:0 and
the other bits 127:64. The crossbar grants at most one record per destination
per cycle, so one write port per pair suffices. Each pair's read port
prefetches into the head buffers of its two queues, shared between them in
round-robin order.

A queue's level counts the record granted in the cycle, the one in the write
register and every record written but not yet read. A record leaves the level
when its prefetch read is issued, so the head buffer and the read in flight
lie outside the 64. ``room`` is registered from the level after the cycle's
grant, so a grant never overflows a queue.

4.2 Head buffer depth
---------------------

A queue issues a prefetch read in cycle c when its outstanding count (entries
in its head buffer plus reads in flight) is below the buffer depth. The read
takes the macro at edge c+1, the record loads at edge c+2, and it can be
released in cycle c+2. With the read decided from registered state only, so
that the read address does not hang on the release decision of the same
cycle, a depth of 2 lets the outstanding count drop to 1 with no read in
flight every other cycle, and the queue then releases 2 records in 3 cycles.
A depth of 3 keeps one record in the buffer and one read in flight in every
cycle, so a backlogged queue releases one record per cycle. The head buffers
have 3 entries.

4.3 Scoreboard and copies
-------------------------

Each destination's scoreboard macro holds, at address slot, four 16-bit ticket
lanes. Registers per slot hold a 2-bit oldest pointer and a 3-bit count. An
insert writes lane (pointer + count) mod 4 through the write mask and adds one
to the count. It is allowed only while the registered count is below 4. A
retire, which is the release of a marker, moves the pointer and lowers the
count, and never writes the macro. Each board holds one ticket at a time and
takes a new one only when its register is free, so it takes at most one ticket
every two cycles. The ticket pipeline forwards in order, so the stream stalls
behind a ticket whose board is busy. Tickets come once per run of up to 256
quads, so this rate does not limit throughput.

Every head buffer entry holds a copy of its slot's state: the pointer, the
count, and a 4-bit vector of the lanes that hold the entry's own sequence. The
youngest entry of each queue also keeps the full ticket word, because a record
that inherits its copy needs the lanes for its own sequence. A copy loaded at
an edge equals the slot's state after that edge, and every insert and retire
updates every valid copy of its slot at its own edge, so a copy is never stale
when it is compared. A record whose slot equals that of the youngest entry
already in its buffer takes that entry's copy. Any other record needs a
lookup.

One lookup per destination runs per cycle. Entries that already wait go first
(oldest first within a queue, round robin across queues), then records that
arrive in this cycle (pair 0 before pair 1). An entry issues no lookup while
the result stage already holds its slot. The lookup reads the macro at the edge
after the request, and the board delivers the word with the pointer and count
of that edge. The release unit applies the inserts and retires of the delivery
cycle as it loads the copy into every entry that waits for that slot.

A lookup whose slot is written by an insert at the same edge returns no
result, and its entries issue it again. The macro's read data for a word
written at the same edge is never used, and the board holds only the lane that
it writes, so it cannot forward the whole word. The retry costs one cycle only
in that coincidence.

4.4 Release
-----------

In each cycle a destination releases at most one head. A head is eligible
when its copy is valid, its slot holds a ticket, the oldest ticket equals the
record's sequence, the destination is enabled and the port holds a credit.
The eligible heads are arbitrated in round-robin order, the winner is popped
and written into the egress register, and a marker retires its ticket in the
same cycle. This loop is one cycle by architecture, because a queue must
sustain one record per cycle.

4.5 Crossbar
------------

The arbiter of each destination is round robin at the granularity of a tile
run, kept in one registered 2-bit pointer per destination that names the
source with first priority. After a quad is granted the pointer names its
source, and after a marker the next source. The grant stays with a source while it presents records for that
destination and its queue there has room, and passes on after a marker, in a
cycle in which the source presents nothing for the destination, or when its
queue is full. Two sources that meet on one die therefore separate by a whole
run, where a per-record round robin would lock them together at half rate.

5 Clocks and resets
===================

5.1 Clocks
----------

The two clocks and the two modes are listed below. Setup uncertainty is 3% of
the period and hold uncertainty 8 ps.

.. table:: Clocks

   ============ ============== ============== ================ ==================
   Clock        Source port    func period    scan period      Setup uncertainty
   ============ ============== ============== ================ ==================
   clk_core     ``clk_core``   889 ps         10 ns            26.7 ps (func)
   clk_fabric   ``clk_fabric`` 1667 ps        10 ns            50 ps (func)
   ============ ============== ============== ================ ==================

In mode ``func`` the clocks are asynchronous, ``scan_en`` is held at 0, and
every crossing is bounded by a maximum delay of 889 ps without clock latency.
The scan inputs and outputs carry no data in ``func`` and have a false path
there. In mode ``scan`` both clocks run at 10 ns from one tester source, timed
together, with ``scan_en`` an input, so shift and slow capture are both
timed. Setup uncertainty in ``scan`` is 300 ps.

The only signals that cross between the clocks are the bridge's request and
acknowledge and the core-in-reset flag, each through a two-stage synchronizer,
and the bridge's held address, write data and read data, which are stable
while the synchronized handshake that qualifies them is high.

5.2 Port budgets
----------------

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay of the tree does not enter them and skew at the port registers
does. The margins left inside the block are derived below.

.. table:: Port margins in mode func

   ============== =========== ========== ===========================================
   Interface      Budget      Inside     Use of the inside time
   ============== =========== ========== ===========================================
   qin inputs     360 ps      529 ps     pin to skid register, no logic
   qin ready      400 ps      489 ps     register to pin
   tkt in / out   400 ps      489 ps     pin to skid register, register to pin
   qout out       580 ps      309 ps     egress register next to the pin
   qout credit    580 ps      309 ps     pin to credit register next to the pin
   AHB            830 ps      837 ps     of the 1667 ps fabric period
   ============== =========== ========== ===========================================

The egress registers and credit registers therefore stand in the north band
under their pins.

5.3 Resets
----------

The core reset is fanned out through one common stage and a last stage copied
for each destination, the sources and crossbar, the ticket pipeline and the
control registers. The synchronizers on the reset pins and on the handshake
have no reset of their own, so they keep tracking through a reset of either
side. The core-in-reset flag that crosses to the fabric side comes from its
own core flop.

Each reset pin enters a two-stage synchronizer of its own clock, because no
scan flop has an asynchronous reset. The core reset then passes two register
stages of fan-out, and the fabric reset one. The minimum assertion of either
reset is 32 clk_core cycles and 16 clk_fabric cycles. The longest chain that
it must cover is a core reset seen by the fabric side: 4 core edges to enter
reset (3.6 ns), two fabric synchronizer stages and one fabric cycle to drop a
pending request (5.0 ns), and two core synchronizer stages for the core to see
the request low (1.8 ns), about 10.4 ns in all, against 26.7 ns for 16 fabric
cycles.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a 1.6:1 rectangle with its long edges north and south, sized
for a starting utilization of 52% from LEF areas. The twenty macros take
5,618 um2 (8.36 by 33.6 um each) and taps and end caps about 200 um2. With the
standard-cell area of the first synthesis with scan flops, the core comes to
about 210 by 131 um. The outline is fixed at RTL freeze.

6.2 Placement of the data flow
------------------------------

The floorplan follows the data flow from south to north.

* North band: the egress and credit registers of destinations 0 to 3 under
  their ports.
* Below it, the sixteen staging macros in one row, with destination d's two
  pairs under its port. The lo and hi macros of a pair face a channel of about
  8 um, the left macro mirrored (MY) and the right one at R0, so that both pin
  edges face the channel, which holds the pair's write register. Neighbouring
  pairs stand back to back.
* South of each destination's macros, its release region: head buffers, copies,
  slot registers, release logic and its scoreboard macro, pins facing the slot
  registers. Each region keeps about 100 um2 free beside the release logic.
* Middle band: crossbar arbiters and record selects.
* South band: skid buffers, request registers and table lookups under the qin
  ports.
* West: ticket intake, broadcasting east along the top of the release regions.
  East: AHB slave, bridge, registers, reset synchronizers and the clock entry.

Macros get a halo of about 1 um and only the orientations R0, MY, MX and R180,
so that their pins stay on a vertical edge. Signals route on M1 to M7.

7 Clock tree, scan and power
============================

clk_core enters on the east and is built as a balanced tree from the die
center over the four destination groups, with the SRAM clock pins on the
register tree rather than a separate macro tree. The targets are under 300 ps
insertion and under 30 ps skew at the port registers. clk_fabric is a small
tree at the east. The tree builder is held to a skew of 20 ps, which keeps
the port registers of mode ``func`` within about 10 ps of their mean arrival
for about 600 more clock buffers than a limit of 30 ps (run scan-order).

The 30 ps skew target holds for the port registers of mode ``func``, whose
budgets count from the mean clock arrival (section 5.2). In mode ``scan``,
``scan_en`` puts every clk_core flop on a path from ``scan_in`` or to
``scan_out``, so every one of them counts as a port register there. That
figure is the spread of the whole tree, and it is held to the sign-off's own
bar of 5% of the 10 ns shift period (500 ps) rather than to 30 ps. Clock gates enable the head buffers, skid buffers, request
and write registers, egress registers, counters and configuration, and their
test enable is ``scan_en``.

The block has 16 scan chains within 10% of each other in length. They are
stitched by location after the first global placement, each through a
horizontal band of flops in lanes, so that the netlist compared with the RTL
and the early sign-off hold whole chains. Once the clock trees are built, the
chains are stitched again in the order of a depth-first walk of each tree. The
flops of a leaf follow one another, nearest first, and the walk then takes the
nearest branch, so a hop between leaves joins leaves that part low in the tree
and lie close together. This order is needed because hold on a hop pays the
early and late derates of both clock paths below the point where they part,
and most clk_core leaves sit behind clock gates. In the location order most
hops parted three or more levels up and took 6,140 hold cells on scan inputs,
against 753 along the tree (run scan-order). The clk_fabric flops sit at the
end of one chain behind a lockup latch, no chain ends on the first stage of a
synchronizer, and ``scan_en`` gets a buffer tree.

The grid has M1 and M2 followpins, M5 and M6 straps, M7 straps and an M8 and
M9 mesh carrying the supply pins. Each macro gets M5 straps down to its M4
supply pins. The static IR drop is at most 2% of the supply per rail, with
1.5 mW for each macro at full activity. The kit's view of the macro charges
1.345 pJ on every edge of each of its two clock pins, about 7.7 mW a macro,
which is not the figure of the specification, so the sign-off reads a copy of
that view without its internal power tables (made at build time by
``signoff/macro_power_view.tcl``) and adds the 1.5 mW to each instance. Every
power and IR figure rests on that assumption and on a typical-only macro
view, so it is an estimate.

8 Size
======

RESIDENT_TILES sets the number of slot registers and ticket rings per
destination. It is 64, the smallest value of the allowed range of 64 to 128
and the one nearest the target of about 50,000 cells. At 128 the first
synthesis gave 66,842 cells (run ``flow-first-placement-128``). With 64 slots
a destination holds its tiles of an 8 by 8 tile window in distinct slots.

The planned size is that of the flat synthesis by ``make synth`` at commit
2e3f8d0 with RESIDENT_TILES = 64. It gives 57,045 standard cells and the 20
macros. The standard cells are 14,042 flops, 123 clock gates, 9,098
inverters, 98 buffers, 2 ties and 33,682 other logic cells.

Each unit was also synthesized alone at the same commit, once per module,
with the libraries, rules and effort of ``make synth``, its own clocks and
300 ps taken outside each port. The top was synthesized with its functional
constraints and every unit as a black box. These runs have no make target.
Their standard cells are listed below. The column per copy gives the
standard cells of one copy and the other columns give all copies, where
logic counts every cell other than flops and clock gates.

.. table:: Standard cells by unit

   ================ ====== ======== ====== =========== ====== ====== ======
   Unit             Copies Per copy Flops  Clock gates Macros Logic  Cells
   ================ ====== ======== ====== =========== ====== ====== ======
   fred_release     4      8,963    8,384  64          0      27,404 35,852
   fred_board       4      2,004    1,420  0           4      6,596  8,016
   fred_regs        1      4,669    1,008  31          0      3,630  4,669
   fred_ingress     4      886      1,568  12          0      1,964  3,544
   fred_stage       4      737      820    4           16     2,124  2,948
   fred_xbar        1      1,251    8      0           0      1,243  1,251
   fred_egress      4      296      540    4           0      640    1,184
   fred_bridge      1      359      168    5           0      186    359
   fred_ticket      1      310      111    3           0      196    310
   fred_ahb         1      93       2      0           0      91     93
   fred, own logic  1      41       13     0           0      28     41
   Sum of units                     14,042 123         20     44,102 58,267
   Flat synthesis                   14,042 123         20     42,880 57,045
   ================ ====== ======== ====== =========== ====== ====== ======

The flat netlist is 1,222 cells (2.1%) smaller than the sum, because the
flat run optimizes across the unit borders. A unit alone must drive its
ports at true polarity while its flops have an inverted output only, so it
needs inverters at its borders that the flat run merges into the logic on
the far side. Inverters fall by 1,403 and the other cells grow by 181.

The first estimate counted flops, 12,000 to 14,000 at 128 slots, and took
45,000 to 55,000 cells from them, about 3.7 cells a flop. Its figures are
compared below with the flops of the flat netlist, with the slot registers
of the estimate halved for 64 slots. The cells of the flat netlist are
attributed to the registers that they feed, and a cell that feeds several
groups is split evenly among them. This attribution has no make target.

.. table:: Flops against the first estimate, and cells by function

   ========================================= ======== ====== ======
   Function                                  Estimate Flops  Cells
   ========================================= ======== ====== ======
   Head buffer payloads                      6,150    6,144  6,144
   Ticket copies and their updates           2,000    1,568  22,963
   Other head buffer state                            672    1,779
   Slot registers                            1,280    1,280  7,134
   Scoreboard ticket register and result              140    2,179
   Ingress skid buffers and requests         1,050    1,568  2,664
   Write and egress registers, selects       1,100    1,360  8,977
   Registers, bridge, AHB, tickets, resets   800      1,310  5,205
   Total                                     12,380   14,042 57,045
   ========================================= ======== ====== ======

The count lies 14% above 50,000. The flops exceed the estimate by 1,662.
The estimate left out the head buffer state other than payloads and copies
(672) and the ticket register and result of each scoreboard (140). The
ingress units hold a 128-bit request register besides their skid buffers
(512), and the control registers hold 26 event counters of 33 flops each
(858). The ticket copies come to 432 fewer flops than estimated.

Most of the excess is logic, which the estimate took as a fixed share of each
flop. The payloads load straight from the macro read data under their clock
gates and carry no logic, but the ticket copies take 22,963 cells for 1,568
flops. In every cycle each of the 48 head entries compares the sequence of
its record with the four 16-bit lanes of the looked-up word and with the
inserted sequence (80 bits), and its slot with the insert, result and four
head slots. The youngest word of each of the 16 queues (1,024 flops) takes
inserts lane by lane. The four scoreboards decode the insert and the retire
over 64 slots of 5 bits and read the slots at the ticket and at the result,
so their slot registers take 7,134 cells. The release select of 12 head
entries onto 128 bits adds about 3,100 cells over the four destinations, and
the crossbar alone, a 4:1 select of 128 bits per destination with its
arbiters, comes to 1,251. The flops that synthesis may use have an inverted
output only, and 5,721 of the 9,098 inverters sit directly on a flop output.

The count holds no cell that the layout adds. The flops become scan flops
one for one, and the lockup latch, the clock trees, the port, repair and hold
buffers and the taps come on top. Nothing was removed from the function and
nothing was added to reach the figure.

9 Verification
==============

The Murphi models check the protocol and the pipeline at their smallest
colliding size, two queues and rings of two tickets. The pipeline model is cut
from four tickets to three, because four had not finished within five
minutes. Neither model covers resets, the AHB port, destination enables or
sequence wrap. Dropping interface rule 3 or 4 in the protocol model, a lookup
that forwards the macro's read-during-write data, a copy without forwarding,
and a head buffer of two entries each give a counterexample, and the
repeated lookup, the copy rules and the 3-entry buffer remove them. The
results are in ``runs/model-throughput.rst``.

Sequences are compared for equality only, so a slot must never hold two
outstanding tickets 65,536 primitives apart.

The transaction-level reference model (``model/fred_ref_pkg.sv``) predicts,
from the records and tickets accepted, which records must leave at each
destination and in which orders. The top-level testbench in ``tb/`` checks
every egress flit against it and measures the two figures of the targets. The
Murphi models in ``model/murphi`` check the ordering protocol and the release
pipeline at their smallest colliding size, and ``model/perf`` measures the
workloads of the workload definition at cycle level before the RTL.

10 Release throttle (fred_eco)
==============================

10.1 Logic
----------

The throttle of the interface datasheet (section 13) is a late change, made as
an ECO on the routed ``fred`` layout and signed off as the level ``fred_eco``.
Each destination gains a throttle unit (``g_dest[d].u_throttle``) beside its
release unit, and the register unit gains THROTTLE. The flops are listed
below.

.. table:: Flops of the throttle

   ====================== ====== ===================================================
   Register               Flops  Function
   ====================== ====== ===================================================
   window_q (per dest)    4      position in the 16-cycle window, cleared by reset
   count_q (per dest)     4      quads released in the window before this cycle
   allow_q (per dest)     1      release allowed in this cycle
   throttle_q (regs)      20     LIMIT_0 to LIMIT_3, loaded through an enable select
   ====================== ====== ===================================================

The count needs 4 bits, because it is cleared as the window wraps and reaches
at most 15 before the last cycle of a window. allow_q for the next cycle is
formed from registers for both outcomes of this cycle, a quad released or
not, and this cycle's release only selects one of them ahead of the flop. A
quad is released when the unit sends a record that is not a tile-end marker
(``send_valid`` without ``retire_valid``).

The release unit takes ``DEST_ENABLE AND allow`` where it took DEST_ENABLE,
so the release loop (compare, 4-way arbitration, pointer update) keeps its
logic depth. Both inputs come from flops. The THROTTLE read terms enter the
read data ahead of the bridge's held read data, and a write to 0x00C no longer
gets ERROR. No new signal crosses between the clocks.

10.2 ECO
--------

The frozen RTL, bench and scripts stay as they are, and make rebuilds the
``fred`` layout from them. ``eco/rtl.patch`` and ``eco/bench.patch`` are applied
to a copy (``make eco-sources``), and the patched RTL is synthesized whole as
the reference. The netlist patch (``eco/cone_patch.py``) does not copy the
cones of changed registers, because every register fed by the release changes
its function in RTL terms and those cones hold thousands of cells. It takes
from the patched synthesis only the cones of the 56 new registers (358 cells,
cut at register outputs, which keep their names), adds one gate per
destination on the release side of DEST_ENABLE, and adds the 0x00C decode, 20
read terms and the mask of the write error by hand (49 cells). The
equivalence checker then proves the ECO netlist equal to the patched RTL.

The stages are scripts in ``eco/``, each saving its database, and none of the
frozen flow's stages is run again. The new cells are placed in the free space
beside their nets with every frozen cell locked, at most 6.8 um from their
first position (the release regions keep 755 to 870 um2 free after the
change, read by the floorplan check on the ECO layout). The new flops hang on
plain clk_core leaves that clock no port register, at most four on a leaf, so
none sits behind a clock gate, and they join the clk_core part of a scan
chain, after a clk_core flop whose successor is a clk_core flop, so none
lands behind a lockup latch. The changed nets are routed with the clock nets
and the port nets held as special wires. Timing is then repaired at SS and
FF in both modes on extracted wires, with added cells and resized new cells
only, and the repaired nets are routed again under the same rule. The
figures are in ``runs/eco-first.rst``.


11 Spare cells
==============

11.1 Group
----------

A production block carries spare cells, so that a fix found after the base
masks are made costs only metal masks. The spares stand in groups, each
placed as two abutted rows and legalized with the rest of the cells. The
content of a group is listed below.

.. table:: Cells of a spare group

   ============ ====================== ===== ==========================================
   Instances    Cell                   Area  Inputs
   ============ ====================== ===== ==========================================
   flop0, flop1 SDFHx1_ASAP7_75t_L     0.729 clock, scan input, scan enable on SE and D
   nand0, nand1 NAND2x1_ASAP7_75t_L    0.175 tied low
   nor0, nor1   NOR2x1_ASAP7_75t_L     0.175 tied high
   inv0, inv1   INVx1_ASAP7_75t_L      0.087 tied low
   aoi          AOI22x1_ASAP7_75t_L    0.146 tied low
   oai          OAI22x1_ASAP7_75t_L    0.146 tied high
   xor          XOR2x2_ASAP7_75t_L     0.160 tied low
   buf          BUFx2_ASAP7_75t_L      0.073 tied low
   tielo, tiehi TIELOx1, TIEHIx1       0.087 none
   ============ ====================== ===== ==========================================

Areas are in um2 for the pair where two are listed. The 14 spares take
1.78 um2 a group. Inputs are tied so that the series stack of each gate is
held off (low for NAND, AOI and the single-input cells, high for NOR and OAI),
and every gate output is left open. Every spare is dont_touch. The
flops take the flag in the finish stage, because the scan stitch, the tree
builder and hold repair connect their clock, scan enable and scan input pins
before then, and the tool refuses a connection to a dont_touch cell. The
drive strengths are those the synthesis uses, not the weakest of the kit,
which the flow bars for pin access.

A spare flop is a scan flop of the design's own type and stands in a scan
chain like every flop, so a flop taken into use keeps full scan and its chain
keeps its length. A D pin tied to a constant has no clocked arrival and would
be an unconstrained endpoint, which the flow's check refuses. Each spare flop
therefore takes the scan enable on D as on SE. D is then timed from the
``scan_en`` port in mode ``scan`` and held at 0 by the case analysis of mode
``func``, exactly as every SE pin is, so the flop loads 0 and keeps it and
never toggles in mode ``func``. The equivalence check of the sign-off sees a
constant next state. The cost is no cell, 168 more loads on the scan enable's
buffer tree, and the clock pin load of 168 flops. A first layout held each
flop through a keeper inverter from QN to D instead, which was timed in both
modes, but the sign-off's equivalence check could not decide the next state
of a register that only keeps its own unknown value
(``runs/spares-first.rst``).

11.2 Placement
--------------

No standard cell may lie more than 25 um (Manhattan) from a group. A square
grid of pitch p leaves the middle of each square p from its four sites, so the
grid south of the staging row uses 22 um (10 columns of 21.9 um and 5 rows of
18.3 um, 20.1 um at most), which keeps about 5 um for a group's own spread and
its legalization. The staging row, 33.6 um tall with its halos, is taller
than that pitch, so the cells in its channels and in the north band are
reached from two rows of sites instead. One row is anchored low in the north
band (2 um above the halo) over every channel, and one stands at every
channel mouth, 0.5 um inside the halo of a pair channel or 2 um south of the
row under the 2.5 um gaps between pairs, which are too narrow for a group.
The middle of a pair channel then lies 17.1 um from both of its sites, plus
at most 3 um across the channel. Extra groups stand beside the register
unit, the bridge (on clk_fabric), and each release region. A last pass
measures every globally placed cell and adds a group where a cell is still
more than 21 um from a site. The script (``flow/spares.tcl``) finds the core,
the macros, their channels and the units by query. The groups are listed
below by role.

.. table:: Spare groups by role

   ========================= ====== ============================================
   Role                      Groups Place
   ========================= ====== ============================================
   north band                15     over each channel and gap of the staging row
   channel mouths            15     at the foot of each channel and gap
   grid                      42     22 um grid south of the row, off the macros
   register unit             2      4 um either side of its centre
   bridge                    2      on clk_fabric, beside its clk_fabric flops
   release regions           4      at the centre of each release unit
   cover                     4      east of the four scoreboard macros
   ========================= ====== ============================================

The 84 groups are placed after global placement and before the scan stitch,
so the outline and the utilization at floorplan (52%) are unchanged. The
floorplan check counts the groups and measures the farthest cell on the
placed and the routed layout. ``doc/integration.rst`` maps every group.

Each spare flop is tied to its clock's root net before the tree is built, so
the tree builder hangs it on the nearest ungated leaf of its domain, and
using it changes neither the tree nor the chains. The flops of the groups
beside the bridge are on clk_fabric and close their chain behind the lockup
latch with the other clk_fabric flops.

12 Metal-only change (fred_metal)
=================================

STATUS bit 17 CREDIT_ERROR (interface datasheet, section 14) is added in
metal only, on the spares of the routed ``fred_eco`` layout, and signed off
as the level ``fred_metal``. The RTL, reference model and bench changes are
patches in ``eco/`` applied after those of the throttle, and the patched RTL
is synthesized as the reference for equivalence.

The flag is set from the four credit error events as they are registered
ahead of their counters (``event_q`` of counter slots 24 to 27), and cleared by
the counters' own clear term, which is high while the core reset or a CLEAR
holds the counters. So the flag changes at the edge at which CREDIT_ERRORS_d
counts and loses the same events to CLEAR. With the flops' inverted outputs
the logic is as follows.

.. table:: Gates of the flag

   ============ ============================================= ===============================
   Spare        Function                                      Inputs
   ============ ============================================= ===============================
   flop0        credit_error                                  D from the OAI22
   nand0        error 0 or error 1                            QN of event_q 24, 25
   nand1        error 2 or error 3                            QN of event_q 26, 27
   nor0         no error                                      both NANDs
   oai          ~((clear + ~flag)(clear + no error))          clear term, flop QN, nor0
   inv          flag                                          flop QN
   aoi, inv     read data 17 OR (STATUS select AND flag)      read data 17, select, flag
   ============ ============================================= ===============================

The read term is taken between the existing read data of
bit 17 and the bridge's held read data register, from a group beside that
register, because the read data arrives late and the flag early. The script
(``eco/metal_edit.tcl``) finds the events, the clear term, the STATUS select
(the net that meets every STATUS flag in one gate of the read multiplexer)
and the read data by query, takes the nearest free spares of each type,
asserts that the flop is on an ungated clk_core leaf and that the clear term
comes from the core reset's synchronized flop and from no fabric reset, and
writes the changed nets and the used spares. No cell is added, removed,
moved or resized.

Only the nets whose pins change are routed, with every other wire held as a
special wire and compared afterwards, so no clock net is routed again. The
changed nets keep their wires. A net that lost a pin is cut back from that
pin to its first junction, another pin or a via above M3, and a stub left
there keeps the minimum area of its layer. The new connections and the new
nets lie on M2 and M3, so M1 to M3, V1 and V2 change, and the sign-off holds
M4 to M9 and V3 to V8 as frozen layers. The figures are in
``runs/metal-layers.rst`` (release 1.2 is in ``runs/metal-change.rst``).

13 Derivative from 64-word register files (fred_rf64)
=====================================================

13.1 Memories
-------------

The level ``fred_rf64`` builds every memory from the kit's 64-word register
file ``fakeregfile_64x64`` instead of the 128-word one. Its file list is that
of ``fred`` with two files replaced by those in ``rtl/rf64``: the memory
wrapper and the scoreboard, whose wrapper address is 6 bits wide. Every other
unit, the clocks, the bench and the reference model are those of ``fred``.
The macro has the ports and behaviour of the 128-word macro (section 2) with
6-bit addresses, and the project keeps its own simulation model of it. The
memories are listed below.

.. table:: Memories of fred_rf64

   ============ ======== ===== ================== ====== =========
   Memory       Wrappers DEPTH Macros per wrapper Macros Area
   ============ ======== ===== ================== ====== =========
   Staging      16       128   2                  32     7,491 um2
   Scoreboard   4        64    1                  4      936 um2
   Total        20                                36     8,427 um2
   ============ ======== ===== ================== ====== =========

Each macro is 8.36 by 28.0 um, against 8.36 by 33.6 um for the 128-word
macro, so the macros of the level take 2,809 um2 more than the 5,618 um2 of
``fred``.

13.2 Wrapper
------------

``fred_sram_1r1w`` takes a parameter DEPTH. At 128, the staging memory of a
pair, address bit 6 names the source, as in section 4.1. The even source is
held in macro ``u_macro_s0`` and the odd source in ``u_macro_s1``, each at
address bits 5:0. A write enables only the macro of its source bit and a read
only the macro of the queue that it reads.

The read data of the two macros meet in a 2:1 select per bit, driven by the
register ``read_source``. It loads the read's source bit at the edge that
issues the read, the same edge at which the macros launch their data, so the
select has settled when the data arrive. It holds its value between reads,
as the macros hold their read data, so the wrapper's read data between reads
is that of the 128-word macro. The register is a flop with an enable on the
wrapper's own clock, not a flop behind a clock gate, so that scan shift
reaches it on every edge.

At DEPTH 64, the scoreboard with RESIDENT_TILES = 64, the wrapper is one
macro without a select. Elaboration stops on any other depth. A read and a
write of the same word at one edge meet in one macro, so the model's unknown
read data arises under exactly the conditions of ``fred``, and no function
uses it (section 4.3).

13.3 Behaviour
--------------

Records move through the same register stages as in section 3, with an idle
latency of 7 cycles, and every output port behaves as in ``fred``. In each of
the twelve bench runs, every output port of the derivative was equal to that
of ``fred`` at every edge of its clock (run rf64-bench). The bench figures
are those of ``fred``: 3.861 quads per cycle in the workload and an idle
latency of 7 cycles.

13.4 Size
---------

The flat synthesis of the derivative (``make rf64-synth``) gave 58,837
standard cells and 36 macros. The figures are compared below with those of
``fred`` (section 8).

.. table:: Synthesis of fred and fred_rf64

   ============ ====== ====== =========== ======= ========= ==== ====== ======
   Level        Macros Flops  Clock gates Buffers Inverters Ties Logic  Cells
   ============ ====== ====== =========== ======= ========= ==== ====== ======
   fred         20     14,042 123         98      9,098     2    33,682 57,045
   fred_rf64    36     14,058 123         112     9,598     2    34,944 58,837
   ============ ====== ====== =========== ======= ========= ==== ====== ======

The derivative has 1,792 more standard cells (3.1%). The 16 more flops are
the select registers of the staging wrappers, whose read selects come to
1,024 bits over the 16 wrappers.
