================================
Sherman-FRED integration notes
================================

1 Block and views
=================

Sherman-FRED is delivered as one flat hard block in ASAP7, with twenty
fakeregfile_128x64 macros and a supply grid of its own. ``fred`` is the
frozen design, ``fred_eco`` adds the release throttle as an ECO on the
routed ``fred`` database, and ``fred_metal`` adds the credit error flag in
metal only on the spare cells of the routed ``fred_eco`` database. All three
levels have the cell name ``fred`` and the same outline, pins and macro
placement, so a chip floorplan serves each. Run ``signoff-120`` built the
three levels of release 1.2 from a clean checkout with ``make signoff`` and
signed off each. Sections 8 and 9 give the figures of that run. Sections 1
to 7 were written for release 1.1, and their figures are those of run
``signoff-110`` unless they name run ``signoff-120``. The figures of all three
levels in release 1.2 are in ``runs/signoff-120.rst``. Release 1.2 added 84 groups of spare cells to
``fred`` (section 8) and rebuilt ``fred`` and ``fred_eco`` on them. The
outline, pins, pin order and macro placement did not change.

The make targets of each level are listed below. The hand-off target copies
or writes every view into ``build/handoff/LEVEL/``, checks the views against
the database and writes a manifest of their sizes and SHA-256 sums.

.. table:: Make targets by level

   ========== ======================== ======================== =========================
   Level      Final files              Folder                   Hand-off
   ========== ======================== ======================== =========================
   fred       ``final``, ``gds``       ``build/flow/final/``    ``handoff-fred``
   fred_eco   ``eco-final``,           ``build/eco/final/``     ``handoff-fred_eco``
              ``eco-gds``
   fred_metal ``metal-final``,         ``build/metal/final/``   ``handoff-fred_metal``
              ``metal-gds``
   ========== ======================== ======================== =========================

The hand-off folder of a level holds the views below, all named after the cell.

.. table:: Hand-off views

   ================== =========================================================
   File               Content
   ================== =========================================================
   ``fred.gds``       layout with the kit's cells merged, the macros as empty
                      cells named fakeregfile_128x64
   ``fred.lef``       abstract written from the routed database
   ``fred_ss.lib``    timing view at SS (0.63 V, 100 C)
   ``fred_tt.lib``    timing view at TT (0.70 V, 25 C)
   ``fred_ff.lib``    timing view at FF (0.77 V, 0 C)
   ``fred.v``         layout netlist without taps and fill
   ``fred.spef``      final parasitics, handed off only if a fresh extraction
                      of the database gives the same file
   ``fred_func.sdc``  constraints of mode func as plain SDC
   ``fred_scan.sdc``  constraints of mode scan as plain SDC
   ``manifest.txt``   size and SHA-256 of every view
   ================== =========================================================

The timing views model mode func only, with ``scan_en`` held at 0. They carry
no driving cell on their inputs, so the chip's own drivers count in full. The
macro has a typical view only, which serves every corner, so arcs through the
macros are estimates at SS and FF. The Liberty library names carry the level
(``fred_ss``, ``fred_eco_ss``), while the cell is ``fred`` in both.

The two SDC files stand alone and source nothing. Their port budgets are
referenced to the clock pin of the register nearest the mean clock arrival,
so they time the block with its own netlist and SPEF, not a top level that
sees only the Liberty view. For clk_core that register is
``g_dest[0].u_release.g_queue[3].g_entry[2].record[106]`` in ``fred`` and
``g_dest[2].u_release.g_queue[2].g_entry[1].record[9]`` in ``fred_eco``, and
for clk_fabric it is ``u_bridge.rdata[19]`` in both. Read back, each file
gave the same constrained ports and slacks as when it was written from the
project constraints. Mode func leaves the 33 scan ports (``scan_en``,
``scan_in``, ``scan_out``) unconstrained and constrains the other 1172 signal
ports, while mode scan constrains all 1205.

In run ``signoff-110`` both hand-off targets built every view, and the check
of each level reported 0 faults, with the abstract as large as the die and
1207 pins (1205 signal, 2 supply). The check compares only the delay arcs
across corners (clock to output and the tree delays), which must keep their
order, and all 2292 such tables of the FF view were shorter than at the
slower corners. Setup and hold arcs are not compared across corners, because
a port path through a weak delay cell gives a correct hold arc that is longer
at FF than at SS for a slow input transition (run handoff-hold-arcs).
Instead each timing view is timed at its own corner as the one cell of a
small top, with the stand-alone constraints of mode func and the port
budgets of section 4. The top must give the flat sign-off's setup and hold
slack within 2 ps for one input and one output of each interface and for the
quad ingress inputs ``qin0_data[94]`` and ``qin3_data[35]``. All 20 slacks
passed at every corner, and the largest difference was 0.55 ps in ``fred``
and 0.61 ps in ``fred_eco``.

The pin order table (fred pin order) lists every edge pin with its edge,
position, layer and direction. It is generated by ``make pin-order`` from the
final DEF of ``fred`` and must not be edited. The table holds for ``fred_eco``
too, because the ECO's placement retention check (``make retention-check``)
compares the final DEF of each level and found the outline (die area and 3034
rows), all 1207 pins, the pin order on every edge and all 20 macros unchanged.

2 Placement in the chip
=======================

The sizes below come from the hand-off check and the floorplan report of
``fred`` in run ``signoff-110``, and hold for ``fred_eco`` as well.

.. table:: Outline

   ============================ ==========================================
   Figure                       Value
   ============================ ==========================================
   Die (LEF SIZE)               223.182 x 141.210 um (31,515.5 um2)
   Core                         218.862 x 136.890 um, 2.16 um in from
                                every die edge
   Macros                       20, each 8.36 x 33.6 um, inside the core
   ============================ ==========================================

The block was built and signed off at R0, with north up. Each interface
sits on the edge that faces its neighbour in the data flow, as listed below,
and the pin order table gives the position of every pin.

.. table:: Pin edges

   ======= ===== ===== ==========================================================
   Edge    Layer Pins  Ports
   ======= ===== ===== ==========================================================
   north   M5    520   ``qout{d}_valid``, ``_data``, ``_credit``, destination 0
                       at the west
   south   M5    520   ``qin{s}_valid``, ``_data``, ``_ready``, source 0 at the
                       west
   west    M4    42    ``tkt_ready``, ``tkt_data``, ``tkt_valid``, 75.8 to
                       95.4 um
   east    M4    123   scan, resets, clocks and AHB, 4.1 to 95.4 um, below the
                       macro row
   ======= ===== ===== ==========================================================

Every signal pin is 0.024 um wide and 0.4 um deep, on a track of its layer at
the die edge. ``clk_core`` is at 31.116 um and ``clk_fabric`` at 30.348 um.

M4 runs horizontally and M5 vertically in the kit. MX, MY and R180 keep the
pin layers on edges that suit them, but reverse the pin order along an edge
and move the feed points of section 3 with the block. A rotation by 90
degrees would put the M5 pins on vertical edges. Only R0 was checked.

Signals route on M2 to M7, and M1 is used only inside the cells. The sign-off
of each level found no net above M7 and no signal wire on M1. M8 and M9 carry
only the supply grid. The abstract obstructs every layer from M1 to M9 over
the block, so no chip wire may cross it. No halo around the block was
derived, and spacing to neighbouring shapes across the die edge is left to
the chip's own DRC.

The DRC of the sign-off ran the deck on 69 of the die's 345 windows and did
not judge the markers in 15 rules that the kit's stock cells break as well,
79,037 in ``fred`` and 79,131 in ``fred_eco``. The kit has no LVS deck, so
the metal of the GDS was traced to the cells' pins instead. Both checks took
the macros as black boxes given by their LEF pins, so the chip's GDS merge
must add the macros' layout and the chip's DRC and LVS must cover them.

3 Supply
========

The block has one supply pair, VDD and VSS, on the grid listed below. The
M5 straps over each macro reach down to its M4 supply pins. Spacing lies
between the VDD and the VSS strap of a pair, and the pitch is that of a rail.

.. table:: Supply grid

   ============= ============ ========== ============ ========== ===============
   Layer         Direction    Width (um) Spacing (um) Pitch (um) Use
   ============= ============ ========== ============ ========== ===============
   M1, M2        along rows   0.018      ..           row        followpins
   M5            vertical     0.120      0.072        2.700      core straps
   M5 on macros  vertical     0.120      0.072        1.080      macro straps
   M6            horizontal   0.288      0.096        5.400      core straps
   M7            vertical     0.544      0.256        10.800     core straps
   M8            horizontal   1.600      1.000        5.400      mesh
   M9            vertical     1.600      1.000        5.400      mesh, pins
   ============= ============ ========== ============ ========== ===============

In the final DEF of ``fred`` the M9 straps are centred at x = 7.56 + 5.4n um
for VSS and x = 10.16 + 5.4n um for VDD (n = 0 to 39), from y = 2.151 to
139.059 um, and the M8 straps at the same offsets in y. The LEF gives VDD
(USE POWER) and VSS (USE GROUND) as 40 rectangles each on M9, one on every
strap of the rail over its whole length, and none on M8.

The sign-off fed the grid from a staggered array of 16 um bumps in four rows
34 um apart, centred at y = 17, 51, 85 and 119 um. In each row a rail gets a
bump on every eighth M9 strap of its own (43.2 um apart), and rows 2 and 4
are shifted by four straps (21.6 um) against rows 1 and 3. Each bump feeds
the strap under it at three points 6 um apart, which gives 20 bumps and 60
feed points per rail. The strap positions are listed below, with k = 0 to 4.

.. table:: Feed points of the sign-off

   ===== ================== ======================= =======================
   Row   Points y (um)      VDD strap x (um)        VSS strap x (um)
   ===== ================== ======================= =======================
   1     11, 17, 23         10.16 + 43.2k           29.16 + 43.2k
   2     45, 51, 57         31.76 + 43.2k           7.56 + 43.2k
   3     79, 85, 91         10.16 + 43.2k           29.16 + 43.2k
   4     113, 119, 125      31.76 + 43.2k           7.56 + 43.2k
   ===== ================== ======================= =======================

The static IR drop inside the block must stay within 2% of the supply on
each rail. Both levels gave 0.86% (5.99 mV) on VDD and 0.89% (6.26 mV) on
VSS, with ideal supplies at the 60 points of each rail and each macro at the
specification's 1.5 mW, so the figures are estimates. The power that the
same analysis estimated is given in section 7.

This drop is the block's own, from the feed points inward. The drop of the
package, bumps and chip grid up to the feed points comes on top of it and
must be budgeted by the chip. A chip that feeds the M9 pins at other points
than these must repeat the block's IR analysis with its own points.

4 Clocks
========

The block has two clocks, each entering on the east edge. They are listed
below with the uncertainty that the constraints hold inside the block and the
pin capacitance of the SS view.

.. table:: Clocks

   ============ ========= ======== ======== ============= ======== ==========
   Clock        Period    Scan     Setup    Setup         Hold     Pin (SS)
                (func)    period   (func)   (scan)
   ============ ========= ======== ======== ============= ======== ==========
   clk_core     889 ps    10 ns    26.7 ps  300 ps        8 ps     3.01 fF
   clk_fabric   1667 ps   10 ns    50 ps    300 ps        8 ps     0.74 fF
   ============ ========= ======== ======== ============= ======== ==========

In mode func the two clocks are asynchronous and every crossing between them
lies inside the block behind a synchronizer or a handshake, so the chip can
drive them from unrelated sources.

Each clock has its own tree inside the block. Its insertion delay is given
below. The shortest and longest paths are the rise values of the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the ``fred``
timing views (``make handoff-fred``) at 0 ps input transition. They grow with
the transition, and the longest clk_core path at SS reaches 302.5 ps at the
end of the tables (318.6 ps). The mean arrival at the port registers comes
from the sign-off, with the constraints' driver on the pins. The figures of
``fred_eco`` are compared in section 7.

.. table:: Insertion delay of fred (ps)

   ====== ========= ========= ========= ========= ========= =========
   Corner clk_core  clk_core  clk_core  clk_fab.  clk_fab.  clk_fab.
          shortest  longest   mean      shortest  longest   mean
   ====== ========= ========= ========= ========= ========= =========
   SS     171.1     278.2     266.9     268.2     282.1     280.1
   TT     134.3     217.0     205.3     200.2     209.5     208.5
   FF     115.0     185.8     172.7     160.8     167.9     167.1
   ====== ========= ========= ========= ========= ========= =========

The port budgets count from the mean clock arrival at the port registers,
as the sign-off's ``at_mean_arrival`` sets them, so the insertion delay is
not part of any budget. The chip's clock tree must treat each clock pin of
the block as a sink with the delay above, and balance the block's port
registers against the chip registers on the other side of each interface.
Skew among the port registers is part of the block's share of the period,
and the specification allows at most 30 ps. The tree builder is held to a
skew of 20 ps. The sign-off of ``fred`` measured the largest distance of a
port register from the mean as below.

.. table:: Skew at the port registers, fred (ps)

   ========== ========== ========== ========== ==========
   Clock      Mode       SS         TT         FF
   ========== ========== ========== ========== ==========
   clk_core   func       10.3       8.5        8.8
   clk_fabric func       2.5        1.8        1.6
   clk_core   scan       14.3       13.4       13.8
   ========== ========== ========== ========== ==========

The budgets are the external delay allowed at the pin after the launching
edge (outputs) or before the capturing edge (inputs), from the constraints of
both modes and the limits of the sign-off. They are listed below by
interface. Every minimum is 0 ps, so new data must not reach an input pin
before the clock edge at the mean arrival, and an output changes no earlier
than that edge.

.. table:: Port budgets

   ============ ================================= ========== ======== ========
   Interface    Ports                             Clock      In max   Out max
   ============ ================================= ========== ======== ========
   quad ingress ``qin{s}_valid``, ``_data`` in,   clk_core   360 ps   400 ps
                ``qin{s}_ready`` out
   tickets      ``tkt_valid``, ``tkt_data`` in,   clk_core   400 ps   400 ps
                ``tkt_ready`` out
   egress       ``qout{d}_credit`` in,            clk_core   580 ps   580 ps
                ``qout{d}_valid``, ``_data`` out
   AHB-Lite     ``h*``                            clk_fabric 830 ps   830 ps
   scan         ``scan_en``, ``scan_in`` in,      clk_core   830 ps   830 ps
                ``scan_out`` out (mode scan)
   ============ ================================= ========== ======== ========

Every input, the clock pins included, is driven by a BUFx2_ASAP7_75t_L in the
constraints. Every output is loaded with 4 fF, and ``qout{d}_valid`` and
``qout{d}_data`` with 10 fF. A weaker driver or a heavier load takes time
out of the chip's share.

5 Resets
========

Both reset pins, ``rst_core_n`` and ``rst_fabric_n``, are asynchronous and
active low. Each enters a two-stage synchronizer of its own clock, and no
flip-flop in the block has an asynchronous reset. The path from each reset
pin to its synchronizer is bounded to 889 ps in both modes and has no hold
check, so the chip can assert and release them at any point of the clock
cycle. The sequence of the interface datasheet (section 10) is given below,
counted in edges of the pin's own clock after the pin changes.

.. table:: Reset sequence

   ================ ======== ====================================================
   Pin              Edge     Effect
   ================ ======== ====================================================
   ``rst_core_n``   fall     core registers reset from the fifth edge
   ``rst_core_n``   rise     the fifth edge is the first of normal operation
   ``rst_fabric_n`` fall     the AHB slave resets from the fourth edge
   ``rst_fabric_n`` rise     the fourth edge takes the first address phase
   ================ ======== ====================================================

Each reset must be held low for at least 32 clk_core cycles and 16 clk_fabric
cycles, with both clocks running, so that both synchronizers, the fan-out
stages and the clock-crossing handshake return to idle.

The core reset empties every queue and scoreboard, restores 8 credits on
every egress port, returns CTRL and the table to their reset values and
clears the counters. Records, tickets and credits in flight are lost with
it, so the chip must assert ``rst_core_n`` together with the resets of the
four fine rasterizers, the ticket source and the receive side of every
die-to-die adapter. After the reset, CTRL.ENABLE is clear and every
``ready`` stays low until software has written the table and set ENABLE.

The fabric reset alone returns the AHB slave to idle and loses a transfer in
flight, while the core keeps running, so it can follow the AHB fabric's reset.

6 Scan
======

The block has 16 scan chains, from ``scan_in[c]`` to ``scan_out[c]``, and
every flip-flop is on one of them. Shift runs while ``scan_en`` is high, with
both clock pins driven from one tester source at the shift rate of 10 ns
(100 MHz). Mode scan times the two clocks against each other at that period,
with the scan ports held to the budgets of section 4. In functional operation
``scan_en`` must be held low. Mode func holds it at 0 by case analysis, the
equivalence of the layout netlist of each level was proved with it at 0, and
``scan_in`` and ``scan_out`` carry no data in that mode. ``scan_en`` also
drives the test enable of every clock gate.

The chains are stitched by location after global placement, so that the
netlist compared with the RTL holds whole chains. Once the clock trees are
built, they are stitched again in the order of a depth-first walk of each
tree. The flip-flops of a leaf follow one another, nearest first, and a hop
between leaves joins leaves that part low in the tree, which keeps the hold
repair on the scan inputs small (specification, section 7, and run
scan-order). Each chain keeps its ``scan_in`` and ``scan_out`` ports, but
which flip-flops it holds and in what order follows the layout of each level
and release. Test patterns must therefore be generated from the hand-off
netlist of the level that the chip holds.

The 91 clk_fabric flip-flops form the tail of chain 2 in both levels, behind
the lockup latch ``scan_lockup_9`` (DLLx1_ASAP7_75t_L), which keeps the name
of the chain that the first stitch gave it. The latch holds its
bit while the clk_core flip-flop before it changes, so the first clk_fabric
flip-flop samples a stable bit whatever the skew between the two trees.
Delay buffers ahead of the clk_fabric tree bring its mean arrival close to
that of clk_core, 280.1 against 266.9 ps at SS in ``fred`` (section 4) and
against 267.1 ps in ``fred_eco``. The chip must deliver the two clock pins in
phase during shift. How much skew between the two pins the block tolerates
was not measured.

In release 1.2 the chains hold 888 to 889 flip-flops in ``fred`` and 888 to
910 in ``fred_eco`` and ``fred_metal``, the spare flops included (run
``signoff-120``). The chain lengths of each level in release 1.1 are listed
below, from the scan shift check
of the final netlist (``make scan-shift`` for ``fred``, ``make eco-scan-shift``
for ``fred_eco``), which ``make signoff`` runs after the sign-off. Both runs
shifted every chain with no wrong and no unknown bit, in 3514 and 3590
cycles.

.. table:: Scan chain lengths (flip-flops)

   ====== ====== ======== ====== ====== ========
   Chain  fred   fred_eco Chain  fred   fred_eco
   ====== ====== ======== ====== ====== ========
   0      878    897      8      878    880
   1      877    886      9      877    878
   2      878    878      10     878    879
   3      878    878      11     878    878
   4      877    879      12     877    878
   5      878    888      13     878    885
   6      877    877      14     877    878
   7      878    878      15     878    881
   ====== ====== ======== ====== ====== ========

``fred`` has 14,042 flip-flops on chains of 877 to 878, and ``fred_eco``
14,098 on chains of 877 to 897, as the routed floorplan check of the ECO
layout (``make eco-final-check``) also reported. A tester load takes as many
shift cycles as the longest chain (878 and 897).

7 fred and fred_eco
===================

``fred_eco`` adds the THROTTLE register at offset 0x00C, which limits the
quads that each destination releases in every window of 16 clk_core cycles
(interface datasheet, section 13). A write to THROTTLE takes effect 5 to 8
clk_core edges after its address phase, depending on the phase between the two
clocks, so the window in which a new limit starts cannot be told exactly from
the control port. In ``fred`` the offset is unmapped, so a read returns 0 and
a write gets ERROR, while in ``fred_eco`` a write to it never gets ERROR. Both
levels read the same ID, so software tells them apart by a write to 0x00C.
Ports, pins, budgets and the reset and scan sequences are otherwise the same.

The change was placed into the routed ``fred`` database. The netlist patch
added 463 cells with 56 flip-flops (20 THROTTLE bits and, for each
destination, a 4-bit window counter, a 4-bit count and an allow flag). The new
flip-flops hang only on leaves of the clk_core tree that are reached from the
clock pin through buffers only, clock no port register and have at most
52 ps of clock pin slew at SS. Of the 156 such leaves the placement used 21.
The ECO route routed those 21 leaves again with their new sinks and held the
wires of every other clock net and of every net between the ports and their
registers. Three held nets whose wires crossed the sites of new cells were
let go and routed again, one of them the clock net ``clknet_0__015355_``.
Timing repair then ran in two rounds on the extracted wires. The first found
a worst hold slack of -13.1 ps and no slew violation and added 38 cells, and
the second found nothing left to repair. The retention check counted 501
added cells, and none of the 73,363 frozen cells (7,257 taps among them) was
moved, removed or resized. The sign-off's
own check of the frozen layout found no change to the pins, pin order,
outline, placement or clock tree beyond the 56 new clock sinks. The ECO
netlist was proved equivalent to the patched RTL with ``scan_en`` at 0
(``make eco-equivalence``).

The sign-off figures of the two levels are compared below. Setup is worst in
mode func at SS. Hold is worst at FF, with the same figure in both modes.
Hold cells are counted in the hand-off netlist.

.. table:: Sign-off figures of the two levels, run signoff-110

   ========================================= ============================ =========================
   Figure                                    fred                         fred_eco
   ========================================= ============================ =========================
   Setup slack, func, SS                     +63.9 ps                     +62.4 ps
   Hold slack, FF, both modes                +12.3 ps                     +11.1 ps
   Port-register skew, clk_core, func, SS    10.3 ps                      10.2 ps
   Port-register skew, clk_core, scan, SS    14.3 ps                      14.1 ps
   Mean clock arrival, clk_core, SS          266.9 ps                     267.1 ps
   Mean clock arrival, clk_fabric, SS        280.1 ps                     280.1 ps
   Longest clk_core path, SS (Liberty)       278.2 ps                     278.2 ps
   Clock pin slew, worst, TT (limit 60 ps)   44.8 ps                      48.8 ps
   Pin slew, worst, SS (limit 320 ps)        212.3 ps                     275.6 ps
   Static IR drop, VDD and VSS               0.86%, 0.89%                 0.86%, 0.89%
   Power at TT (in the macros)               53.4 mW (32.8 mW)            53.6 mW (32.8 mW)
   Standard cells, taps and fill aside       66,106                       66,607
   Cells added by the ECO                    none                         501 (463 + 38)
   Hold cells (HB)                           3,481                        3,519
   Flip-flops                                14,042                       14,098
   Cell area                                 10,582 um2                   10,642 um2
   Scan chain lengths                        877 to 878                   877 to 897
   ========================================= ============================ =========================

The 56 new flip-flops load the 21 leaves that took them. The worst clock pin
slew at TT rose from 44.8 to 48.8 ps (at
``g_dest[3].u_release.copy_match[0][0][3]``), 11.2 ps inside its limit. The
mean clk_core arrival at the port registers rose by 0.2 ps at SS, and the
worst func port register of ``fred_eco`` there is
``g_dest[3].u_egress.qout_data[12]``, 10.2 ps before the mean and within the
specification's 30 ps. At TT and FF the clk_core insertion delays and
port-register skews of ``fred_eco`` lie within 0.2 ps of the figures of
``fred`` in section 4, and its clk_fabric figures within 0.1 ps.

The release loop runs from the head flags, the credit flag, the enables and,
in ``fred_eco``, the allow flag of each destination to its release unit's
registers. Its slack comes from the flow's own extraction (``make
loop-slack``, run on the layouts of run ``signoff-110``). It is 148.6, 119.0,
130.8 and 124.9 ps for destinations 0 to 3 in ``fred`` and 120.8, 75.3, 93.9
and 105.3 ps in ``fred_eco``, where the worst paths of destinations 1 and 2
start at the destination enable register.

A chip without the throttle takes its views from ``build/handoff/fred/``, and
a chip that needs THROTTLE takes them from ``build/handoff/fred_eco/``. Both
folders hold files of the same names for the same cell, so a chip can hold
only one of the two levels, and all its views must come from one folder, as
that folder's manifest lists them. The views of the two levels differ as
listed below.

.. table:: Differences between the views of the two levels

   ============================================= ==========================================
   View                                          Difference in ``fred_eco``
   ============================================= ==========================================
   ``fred.gds``, ``fred.v``, ``fred.spef``       the ECO's cells and wires, with the same
                                                 pins and macros
   ``fred.lef``                                  same size and pins, and 28,083 obstruction
                                                 shapes in both, some of them cut
                                                 differently
   Liberty views (``fred_*.lib``)                library name (section 1), and arcs that
                                                 differ by less than 1.5 ps on 1,180 of
                                                 the 1,205 pins and by up to 3.7 ps on
                                                 the worst (``qin2_ready``)
   SDC files (``fred_*.sdc``)                    clk_core reference register of the
                                                 budgets (section 1)
   ============================================= ==========================================

8 Spare cells
=============

The layout holds groups of spare cells for a change in metal only. A group
is named ``spare_cNN`` on clk_core or ``spare_fNN`` on clk_fabric, where the
clk_fabric groups are placed beside the bridge, and each of its instances is
named after the group and its member (``spare_c07_nand1``). The members of a
group are listed below.

.. table:: Members of a spare group

   ================== ===================== =========================================
   Member             Cell                  Connection
   ================== ===================== =========================================
   ``flop0, flop1``   SDFHx1_ASAP7_75t_L    CLK on the clock tree, SE on ``scan_en``,
                                            SI and QN in a scan chain, D on
                                            ``scan_en``
   ``nand0, nand1``   NAND2x1_ASAP7_75t_L   inputs tied, output open
   ``nor0, nor1``     NOR2x1_ASAP7_75t_L    inputs tied, output open
   ``inv0, inv1``     INVx1_ASAP7_75t_L     input tied, output open
   ``aoi``            AOI22x1_ASAP7_75t_L   inputs tied, output open
   ``oai``            OAI22x1_ASAP7_75t_L   inputs tied, output open
   ``xor``            XOR2x2_ASAP7_75t_L    inputs tied, output open
   ``buf``            BUFx2_ASAP7_75t_L     input tied, output open
   ``tielo, tiehi``   TIELOx1_ASAP7_75t_L,  drive the tied inputs of the group
                      TIEHIx1_ASAP7_75t_L
   ================== ===================== =========================================

A tied input is driven by the group's tie cell, and an open output has no
net or a net without load. The scan enable on D is timed from its port in
mode scan and held at 0 by the constraints of mode func, so an unused spare
flip-flop loads 0 and keeps it. All 14 cells of a group are dont_touch.

The layout must hold at least 60 groups, and no standard cell may lie more
than 25 um from a group. The distance is taken from the centre of the cell
to the nearest point of the box around the group's 14 cells, in x plus y.
The floorplan check holds the placed and the routed layout to these rules.

The metal change of level ``fred_metal`` writes the list of the spares it
uses, one instance a line. The floorplan check reads that list from
``CHECK_SPARES_USED`` and exempts the spares on it from the rules on tied
inputs, open outputs and the flops' connections. Without the list no spare
may be used.

The map below is generated by ``make spare-map`` from the final layout of
``fred`` and must not be edited. Given the list as ``SPARE_MAP_USED``, the
map adds a column of the used spares of each group.

.. spare-map begin

.. Generated by make spare-map with flow/spare_map.py from the final layout (build/flow/final/fred.def). Do not edit.

The 84 spare groups of fred are listed below with the centre of each group's
box in um from the lower-left corner of the die and the number of spare cells
of each type. The last column names the spares that the list
build/metal/layout/1_metal_edit.spares marks as used.

.. table:: Spare groups

   ========= ========== ====== ====== ====== ======= ====== ===== ======= ======= ====== ===== ======= ======= ===============================
   Group     Clock      x (um) y (um) SDFHx1 NAND2x1 NOR2x1 INVx1 AOI22x1 OAI22x1 XOR2x2 BUFx2 TIELOx1 TIEHIx1 Used
   ========= ========== ====== ====== ====== ======= ====== ===== ======= ======= ====== ===== ======= ======= ===============================
   spare_c00 clk_core   15.74  133.11 2      2       2      2     1       1       1      1     1       1       none
   spare_c01 clk_core   15.80  98.96  2      2       2      2     1       1       1      1     1       1       none
   spare_c02 clk_core   29.35  132.98 2      2       2      2     1       1       1      1     1       1       none
   spare_c03 clk_core   29.13  94.64  2      2       2      2     1       1       1      1     1       1       none
   spare_c04 clk_core   43.12  133.38 2      2       2      2     1       1       1      1     1       1       none
   spare_c05 clk_core   42.85  98.96  2      2       2      2     1       1       1      1     1       1       none
   spare_c06 clk_core   56.62  133.11 2      2       2      2     1       1       1      1     1       1       none
   spare_c07 clk_core   56.59  94.50  2      2       2      2     1       1       1      1     1       1       none
   spare_c08 clk_core   69.90  133.11 2      2       2      2     1       1       1      1     1       1       none
   spare_c09 clk_core   69.74  99.77  2      2       2      2     1       1       1      1     1       1       none
   spare_c10 clk_core   84.08  133.38 2      2       2      2     1       1       1      1     1       1       none
   spare_c11 clk_core   83.75  94.77  2      2       2      2     1       1       1      1     1       1       none
   spare_c12 clk_core   97.69  133.38 2      2       2      2     1       1       1      1     1       1       none
   spare_c13 clk_core   97.98  97.88  2      2       2      2     1       1       1      1     1       1       none
   spare_c14 clk_core   111.59 133.25 2      2       2      2     1       1       1      1     1       1       none
   spare_c15 clk_core   111.08 94.64  2      2       2      2     1       1       1      1     1       1       none
   spare_c16 clk_core   125.31 133.25 2      2       2      2     1       1       1      1     1       1       none
   spare_c17 clk_core   125.06 98.15  2      2       2      2     1       1       1      1     1       1       none
   spare_c18 clk_core   138.27 133.25 2      2       2      2     1       1       1      1     1       1       none
   spare_c19 clk_core   139.02 94.37  2      2       2      2     1       1       1      1     1       1       none
   spare_c20 clk_core   152.55 133.52 2      2       2      2     1       1       1      1     1       1       none
   spare_c21 clk_core   152.04 98.82  2      2       2      2     1       1       1      1     1       1       none
   spare_c22 clk_core   166.19 133.25 2      2       2      2     1       1       1      1     1       1       none
   spare_c23 clk_core   166.02 94.64  2      2       2      2     1       1       1      1     1       1       none
   spare_c24 clk_core   179.79 133.52 2      2       2      2     1       1       1      1     1       1       none
   spare_c25 clk_core   179.96 97.88  2      2       2      2     1       1       1      1     1       1       none
   spare_c26 clk_core   192.92 132.98 2      2       2      2     1       1       1      1     1       1       none
   spare_c27 clk_core   193.54 94.50  2      2       2      2     1       1       1      1     1       1       none
   spare_c28 clk_core   207.06 132.71 2      2       2      2     1       1       1      1     1       1       none
   spare_c29 clk_core   207.36 98.69  2      2       2      2     1       1       1      1     1       1       none
   spare_c30 clk_core   21.38  11.34  2      2       2      2     1       1       1      1     1       1       none
   spare_c31 clk_core   34.88  11.21  2      2       2      2     1       1       1      1     1       1       none
   spare_c32 clk_core   56.73  11.34  2      2       2      2     1       1       1      1     1       1       none
   spare_c33 clk_core   78.68  11.34  2      2       2      2     1       1       1      1     1       1       none
   spare_c34 clk_core   99.39  11.21  2      2       2      2     1       1       1      1     1       1       none
   spare_c35 clk_core   121.77 11.75  2      2       2      2     1       1       1      1     1       1       none
   spare_c36 clk_core   144.23 11.88  2      2       2      2     1       1       1      1     1       1       none
   spare_c37 clk_core   166.08 11.21  2      2       2      2     1       1       1      1     1       1       none
   spare_c38 clk_core   188.16 11.07  2      2       2      2     1       1       1      1     1       1       none
   spare_c39 clk_core   209.30 11.21  2      2       2      2     1       1       1      1     1       1       none
   spare_c40 clk_core   13.04  29.03  2      2       2      2     1       1       1      1     1       1       none
   spare_c41 clk_core   35.02  29.03  2      2       2      2     1       1       1      1     1       1       none
   spare_c42 clk_core   56.46  29.57  2      2       2      2     1       1       1      1     1       1       none
   spare_c43 clk_core   77.49  29.30  2      2       2      2     1       1       1      1     1       1       none
   spare_c44 clk_core   99.71  29.43  2      2       2      2     1       1       1      1     1       1       none
   spare_c45 clk_core   121.93 29.43  2      2       2      2     1       1       1      1     1       1       none
   spare_c46 clk_core   143.42 29.16  2      2       2      2     1       1       1      1     1       1       none
   spare_c47 clk_core   165.92 29.30  2      2       2      2     1       1       1      1     1       1       none
   spare_c48 clk_core   187.60 29.16  2      2       2      2     1       1       1      1     1       1       none
   spare_c49 clk_core   209.74 29.30  2      2       2      2     1       1       1      1     1       1       none
   spare_c50 clk_core   12.42  47.39  2      2       2      2     1       1       1      1     1       1       none
   spare_c51 clk_core   34.13  47.39  2      2       2      2     1       1       1      1     1       1       none
   spare_c52 clk_core   56.32  47.39  2      2       2      2     1       1       1      1     1       1       none
   spare_c53 clk_core   78.92  47.52  2      2       2      2     1       1       1      1     1       1       none
   spare_c54 clk_core   100.12 47.39  2      2       2      2     1       1       1      1     1       1       none
   spare_c55 clk_core   121.34 47.12  2      2       2      2     1       1       1      1     1       1       none
   spare_c56 clk_core   143.86 47.66  2      2       2      2     1       1       1      1     1       1       flop0 nand0 nand1 nor0 inv0 oai
   spare_c57 clk_core   166.02 47.25  2      2       2      2     1       1       1      1     1       1       none
   spare_c58 clk_core   187.46 47.52  2      2       2      2     1       1       1      1     1       1       none
   spare_c59 clk_core   209.33 47.66  2      2       2      2     1       1       1      1     1       1       inv0 aoi
   spare_c60 clk_core   12.91  65.34  2      2       2      2     1       1       1      1     1       1       none
   spare_c61 clk_core   56.51  65.48  2      2       2      2     1       1       1      1     1       1       none
   spare_c62 clk_core   100.36 65.75  2      2       2      2     1       1       1      1     1       1       none
   spare_c63 clk_core   122.23 65.61  2      2       2      2     1       1       1      1     1       1       none
   spare_c64 clk_core   165.00 65.48  2      2       2      2     1       1       1      1     1       1       none
   spare_c65 clk_core   209.68 65.34  2      2       2      2     1       1       1      1     1       1       none
   spare_c66 clk_core   12.72  83.43  2      2       2      2     1       1       1      1     1       1       none
   spare_c67 clk_core   55.67  83.70  2      2       2      2     1       1       1      1     1       1       none
   spare_c68 clk_core   100.12 83.30  2      2       2      2     1       1       1      1     1       1       none
   spare_c69 clk_core   122.80 83.70  2      2       2      2     1       1       1      1     1       1       none
   spare_c70 clk_core   165.89 83.57  2      2       2      2     1       1       1      1     1       1       none
   spare_c71 clk_core   209.30 83.43  2      2       2      2     1       1       1      1     1       1       none
   spare_c72 clk_core   174.88 25.52  2      2       2      2     1       1       1      1     1       1       none
   spare_c73 clk_core   183.20 25.52  2      2       2      2     1       1       1      1     1       1       none
   spare_c74 clk_core   21.68  85.46  2      2       2      2     1       1       1      1     1       1       none
   spare_c75 clk_core   77.11  89.91  2      2       2      2     1       1       1      1     1       1       none
   spare_c76 clk_core   136.38 93.69  2      2       2      2     1       1       1      1     1       1       none
   spare_c77 clk_core   200.04 87.75  2      2       2      2     1       1       1      1     1       1       none
   spare_c78 clk_core   185.33 74.25  2      2       2      2     1       1       1      1     1       1       none
   spare_c79 clk_core   146.69 74.79  2      2       2      2     1       1       1      1     1       1       none
   spare_c80 clk_core   37.13  73.44  2      2       2      2     1       1       1      1     1       1       none
   spare_c81 clk_core   74.79  69.80  2      2       2      2     1       1       1      1     1       1       none
   spare_f00 clk_fabric 217.81 50.76  2      2       2      2     1       1       1      1     1       1       none
   spare_f01 clk_fabric 218.40 58.86  2      2       2      2     1       1       1      1     1       1       none
   ========= ========== ====== ====== ====== ======= ====== ===== ======= ======= ====== ===== ======= ======= ===============================

In all, 84 groups (82 on clk_core, 2 on clk_fabric) hold 1176 spare cells, and
8 spares are used.

.. spare-map end

9 fred_metal
============

``fred_metal`` adds STATUS bit 17 CREDIT_ERROR (interface datasheet, section
14), made in metal only on the spare cells of the routed ``fred_eco``
database. No cell was added, removed, moved or resized, and fill and taps are
those of ``fred_eco``. The base layers, pins, pin order, outline and clock
tree are held by the sign-off's frozen check against the final ``fred_eco``
DEF, and the masks of M8, M9 and the vias above M7 are held shape for
shape. The change used one spare flop and seven spare gates
(``build/metal/layout/1_metal_edit.spares``) and routed again only the nets
whose pins changed, on M2 to M5. Software tells ``fred_metal`` apart from
``fred_eco`` only by the chip's own revision, because ID and the register map
are otherwise the same. Portable software reads CREDIT_ERRORS_d.

A chip takes the views of one level, all from that level's hand-off folder,
as listed below. The abstract, pin order and supply grid are the same at all
three levels, so the chip's floorplan and routing need no change between
them, but the timing views, netlist, parasitics and GDS differ and are never
mixed.

.. table:: Views a chip takes for each level

   ============ ======================== ===============================================
   Level        Hand-off folder          Use
   ============ ======================== ===============================================
   fred         ``build/handoff/fred/``  the frozen design, without THROTTLE
   fred_eco     ``build/handoff/fred_eco/``
                                         base masks of a part with THROTTLE, and the base
                                         layers of ``fred_metal``
   fred_metal   ``build/handoff/fred_metal/``
                                         a part with THROTTLE and CREDIT_ERROR, built from
                                         the base masks of ``fred_eco`` and new masks of
                                         M1 to M7 and the vias between them
   ============ ======================== ===============================================
