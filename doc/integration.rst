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
placement, so a chip floorplan serves each. Release 1.2 added groups of spare
cells to ``fred`` (section 8) and rebuilt ``fred`` and ``fred_eco`` on them,
with the outline, pins, pin order and macro placement of release 1.1.

Every figure in these notes comes from one run of ``make signoff`` from a
clean checkout, which builds the three levels and signs off each. The tables
that hold these figures are generated from the reports of that run by
``make integration-tables RUN=name RUN_COMMIT=hash``, name the run and its
commit in their titles, and must not be edited. Each release generates them
again from its own run. The verdicts of the run are listed below.

.. integration-table begin verdicts

.. integration-table end verdicts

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
(``fred_ss``, ``fred_eco_ss``, ``fred_metal_ss``), while the cell is ``fred``
in each.

The two SDC files stand alone and source nothing. Their port budgets are
referenced to the clock pin of the register nearest the mean clock arrival,
so they time the block with its own netlist and SPEF, not a top level that
sees only the Liberty view. Each level picks the reference register of each
clock from its own layout, and the files name it with ``-reference_pin``.
The hand-off target reads each file back and requires the same constrained
ports and slacks as when it was written from the project constraints. Mode
func leaves the 33 scan ports (``scan_en``, ``scan_in``, ``scan_out``)
unconstrained and constrains the other 1172 signal ports, while mode scan
constrains all 1205.

The hand-off check compares the abstract with the die and counts its pins and
obstructions. Across corners it compares only the delay arcs (clock to output
and the tree delays), which must keep their order, so no such table of the FF
view may be longer than at the slower corners. Setup and hold arcs are not
compared across corners, because a port path through a weak delay cell gives
a correct hold arc that is longer at FF than at SS for a slow input
transition (run handoff-hold-arcs). Instead each timing view is timed at its
own corner as the one cell of a small top, with the stand-alone constraints
of mode func and the port budgets of section 4. The top must give the flat
sign-off's setup and hold slack within 2 ps for one input and one output of
each interface and for the quad ingress inputs ``qin0_data[94]`` and
``qin3_data[35]``. The figures of the check are listed below.

.. integration-table begin handoff

.. integration-table end handoff

The pin order table (fred pin order) lists every edge pin with its edge,
position, layer and direction. It is generated by ``make pin-order`` from the
final DEF of ``fred`` and must not be edited. The table holds for the other
two levels as well. The ECO's placement retention check (``make
retention-check``) compares the final DEF of ``fred_eco`` with that of
``fred`` and must find the outline, every pin, the pin order on every edge
and every macro unchanged (section 7), and the sign-off of ``fred_metal``
holds its pins, pin order and outline to ``fred_eco`` (section 9).

2 Placement in the chip
=======================

The outline and areas of the three levels are listed below. The core lies
2.16 um inside every die edge, and the 20 macros of 8.36 x 33.6 um each lie
inside the core.

.. integration-table begin outline

.. integration-table end outline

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

Signals route on M2 to M7, and M1 is used only inside the cells. M8 and M9
carry only the supply grid. The abstract obstructs every layer from M1 to M9
over the block, so no chip wire may cross it. No halo around the block was
derived, and spacing to neighbouring shapes across the die edge is left to
the chip's own DRC.

The DRC of the sign-off runs the deck on a sample of the die's windows and
does not judge the markers in the rules that the kit's stock cells break as
well. The kit has no LVS deck, so the metal of the GDS is traced to the
cells' pins instead. Both checks take the macros as black boxes given by
their LEF pins, so the chip's GDS merge must add the macros' layout and the
chip's DRC and LVS must cover them. The routing, DRC and LVS figures of each
level are listed below.

.. integration-table begin layout

.. integration-table end layout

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
(USE POWER) and VSS (USE GROUND) as one rectangle on every M9 strap of the
rail over its whole length, and none on M8, as the hand-off check of
section 1 counts them.

The sign-off feeds the grid from a staggered array of 16 um bumps in four rows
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
each rail. The sign-off computes it with ideal supplies at the 60 points of
each rail and each macro at the specification's 1.5 mW, so the figures below
are estimates.

.. integration-table begin ir

.. integration-table end ir

This drop is the block's own, from the feed points inward. The drop of the
package, bumps and chip grid up to the feed points comes on top of it and
must be budgeted by the chip. A chip that feeds the M9 pins at other points
than these must repeat the block's IR analysis with its own points.

The power that the same analysis estimated is listed below. It rests on the
same macro power, so it is an estimate too.

.. integration-table begin power

.. integration-table end power

4 Clocks
========

The block has two clocks, each entering on the east edge. They are listed
below with the uncertainty that the constraints hold inside the block. The
capacitance of each clock pin is given in the timing views of the level.

.. table:: Clocks

   ============ ========= ======== ======== ============= ========
   Clock        Period    Scan     Setup    Setup         Hold
                (func)    period   (func)   (scan)
   ============ ========= ======== ======== ============= ========
   clk_core     889 ps    10 ns    26.7 ps  300 ps        8 ps
   clk_fabric   1667 ps   10 ns    50 ps    300 ps        8 ps
   ============ ========= ======== ======== ============= ========

In mode func the two clocks are asynchronous and every crossing between them
lies inside the block behind a synchronizer or a handshake, so the chip can
drive them from unrelated sources.

Each clock has its own tree inside the block, with the insertion delay listed
below. The shortest and longest paths grow with the input transition at the
clock pin, and the mean arrival at the port registers is taken with the
constraints' driver on the pins.

.. integration-table begin insertion

.. integration-table end insertion

The port budgets count from the mean clock arrival at the port registers,
as the sign-off's ``at_mean_arrival`` sets them, so the insertion delay is
not part of any budget. The chip's clock tree must treat each clock pin of
the block as a sink with the delay above, and balance the block's port
registers against the chip registers on the other side of each interface.
Skew among the port registers is part of the block's share of the period,
and the specification allows at most 30 ps. The tree builder is held to a
skew of 20 ps. The sign-off holds each level to the clock budgets below,
whose skew limit in mode func is 5% of the period.

.. integration-table begin clock-budgets

.. integration-table end clock-budgets

The sign-off measured the largest distance of a port register from the mean
as below.

.. integration-table begin skew

.. integration-table end skew

The worst slews of each level are listed below.

.. integration-table begin slew

.. integration-table end slew

The port budgets are the external delay allowed at the pin after the launching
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

The clk_fabric flip-flops form the tail of one chain, behind a lockup latch
(DLLx1_ASAP7_75t_L). The latch keeps the name that the first stitch gave it,
which need not match the number of the chain that now holds it. The latch
holds its bit while the clk_core flip-flop before it changes, so the first
clk_fabric flip-flop samples a stable bit whatever the skew between the two
trees. Delay buffers ahead of the clk_fabric tree bring its mean arrival
close to that of clk_core (insertion delay, section 4). The chip must deliver
the two clock pins in phase during shift. How much skew between the two pins
the block tolerates was not measured.

The chains hold the spare flip-flops too, two in every spare group. Their
lengths are listed below, from the scan shift check of the final netlist
(``make scan-shift`` for ``fred``, ``make eco-scan-shift`` and ``make
metal-scan-shift`` for the other two levels), which ``make signoff`` runs
after the sign-off. The check shifts a pattern through every chain and
compares every bit that comes out.

.. integration-table begin chains

.. integration-table end chains

The flip-flops of each level are counted below. A tester load takes as many
shift cycles as the longest chain of the level.

.. integration-table begin flops

.. integration-table end flops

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

The change is placed into the routed ``fred`` database. The netlist patch
adds the flip-flops of the throttle (20 THROTTLE bits and, for each
destination, a 4-bit window counter, a 4-bit count and an allow flag) with
their logic. The new flip-flops hang only on leaves of the clk_core tree that
are reached from the clock pin through buffers only, clock no port register
and have at most 52 ps of clock pin slew at SS. The ECO route routes the
leaves that took them again with their new sinks and holds the wires of every
other clock net and of every net between the ports and their registers. A
held net whose wires cross the site of a new cell is let go and routed again.
Timing repair then runs twice on the extracted wires and may only add cells.
The retention check holds every frozen cell, taps included, to its place,
and the sign-off's own frozen check allows no change to the pins, pin order,
outline, placement or clock tree but the new clock sinks. ``make signoff``
proves the ECO netlist equivalent to the patched RTL with ``scan_en`` at 0
(``make eco-equivalence``). The figures of the ECO are listed below.

.. integration-table begin eco

.. integration-table end eco

The sign-off figures of the three levels are compared below, with
``fred_metal`` (section 9) beside the other two. The new flip-flops of
``fred_eco`` load the leaves that took them, which raises the slew at the
clock pins of those leaves.

.. integration-table begin levels

.. integration-table end levels

The hold cells of each level are listed below by the pin that they serve.

.. integration-table begin hold

.. integration-table end hold

The release loop runs from the head flags, the credit flag, the enables and,
in ``fred_eco``, the allow flag of each destination to its release unit's
registers. Its slack comes from the flow's own extraction (``make
loop-slack``), which ``make signoff`` does not run, so these notes give no
figure for it.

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
   ``fred.lef``                                  same size and pins, and obstruction
                                                 shapes cut where the ECO's wires run
                                                 (hand-off check, section 1)
   Liberty views (``fred_*.lib``)                library name (section 1), and arcs
                                                 timed on the level's own netlist and
                                                 parasitics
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

The map below is generated from the final layout of ``fred`` by ``make
integration-tables``, together with the tables of these notes and from the
same run, and must not be edited. Its last column names the spares that the
metal change of ``fred_metal`` used. ``make spare-map`` writes the same map
from a working build, with the column of used spares if the list is given as
``SPARE_MAP_USED``.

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
database. No cell is added, removed, moved or resized, and fill and taps are
those of ``fred_eco``. The sign-off's frozen check holds the base layers,
pins, pin order, outline and clock tree to the final ``fred_eco`` DEF, and
the masks of M8, M9 and the vias above M7 shape for shape. The change uses
spare cells alone, which it lists in ``build/metal/layout/1_metal_edit.spares``
(the used spares of section 8), and routes again only the nets whose pins
changed, on M2 to M5. Software tells ``fred_metal`` apart from ``fred_eco``
only by the chip's own revision, because ID and the register map are
otherwise the same. Portable software reads CREDIT_ERRORS_d. The figures of
the change are listed below.

.. integration-table begin metal

.. integration-table end metal

A chip takes the views of one level, all from that level's hand-off folder,
as listed below. The abstract, pin order and supply grid are the same at all
three levels, so the chip's floorplan and routing need no change between
them, but the timing views, netlist, parasitics and GDS differ and are never
mixed.

.. table:: Views a chip takes for each level

   ============ ============================== ==============================================
   Level        Hand-off folder                Use
   ============ ============================== ==============================================
   fred         ``build/handoff/fred/``        the frozen design, without THROTTLE
   fred_eco     ``build/handoff/fred_eco/``    base masks of a part with THROTTLE, and the
                                               base layers of ``fred_metal``
   fred_metal   ``build/handoff/fred_metal/``  a part with THROTTLE and CREDIT_ERROR, built
                                               from the base masks of ``fred_eco`` and new
                                               masks of M1 to M7 and the vias between them
   ============ ============================== ==============================================
