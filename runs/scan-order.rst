==================================================================
Run scan-order: scan chains along the clock tree, tree skew limit
==================================================================

1 Runs
======

Release 1.0.1 carried 8,701 hold cells in ``fred``, 6,140 of them on scan
inputs, because the chains were stitched by location before the clock tree
was built and neighbours in a chain hung on leaves that part high in the
tree. An earlier trial (scan-order-trial) stitched the chains again along the
tree, inside the clock tree stage, and was routed once by the flow but not
signed off. Its script became ``flow/scan_order.tcl``, which every build now
sources.

The runs below were made on 8 threads. Each was judged at global route
before detailed routing, and the sign-off's timing and clock checks were run
on the routed layout with ``signoff run signoff/fred.toml --only
slack,electrical,clocks -j 4``, each in its own output folder.

.. table:: Runs

   ================== ======================================================= =====================
   Run                Change                                                  Sign-off timing
   ================== ======================================================= =====================
   scan-order-trial   order along the tree, location stitch as released       not run
   scan-order-30      order along the tree, location stitch sorted by y       signoff-trial-1
   scan-order-20      as scan-order-30, tree skew limit 20 ps                 signoff-trial-2
   scan-order         the committed flow from synthesis, limit 20 ps          signoff-trial-3
   ================== ======================================================= =====================

Run scan-order-30 rebuilt the flow from synthesis. Run scan-order-20 started
from the placed database of scan-order-30 and ran the stages from the clock
tree on by hand, with ``set clock_max_skew 20`` in a file named by
``FLOW_TRIAL``, in ``build/trial-skew20``. Run scan-order rebuilt the
committed flow from synthesis and gave a final DEF identical to that of
scan-order-20.

2 Order along the tree
======================

The script walks each tree depth first from its port. At every clock net it
takes the flops of that net nearest first from the last flop taken, then the
branch whose flops have the nearest centre, so the flops of a leaf follow one
another and the walk leaves a subtree only when it is done. The walk of
clk_core is cut into 16 chains of equal share. The clk_fabric flops follow
the lockup latch at the tail of the chain whose clk_core part ends nearest
them. A chain that would end on the first stage of a synchronizer swaps its
last flop with the nearest one before it. The chains keep their ``scan_in``
and ``scan_out`` ports and port buffers, and ``scan_en`` is not touched.

Three points were changed against the trial's script before the runs. The
nets of the old chains are kept by name, since the clean-up destroys some of
them while the list is read. The clean-up follows a net only from its
driver. The clock tree stage's hash now covers the script, so a change of
the order rebuilds the stage.

The hops of run scan-order are listed below by the level at which their two
clock paths part (``make hold-report``), with release 1.0.1 beside them.

.. table:: Scan hops by parting, with their hold cells

   ===================== ============================ ============================
   Clock paths part      Release 1.0.1                scan-order
                         hops / with cells / cells    hops / with cells / cells
   ===================== ============================ ============================
   same leaf             944 / 10 / 10                12,989 / 456 / 456
   1 or 2 levels up      1,611 / 139 / 143            915 / 170 / 171
   3 or 4 levels up      6,531 / 2,479 / 3,041        115 / 89 / 114
   5 or more levels up   4,940 / 2,144 / 2,933        7 / 3 / 3
   ===================== ============================ ============================

Hops on one leaf lie 1.6 um apart at the median (90% within 4.4 um). Hops
between leaves lie 4.6 um apart at the median, and 161 of the 1,037 exceed
20 um, where the walk steps from a finished subtree to the nearest one left
(111 um at most). In release 1.0.1 a hop between leaves spanned 31.8 um at
the median.

3 Location stitch
=================

The stitch after global placement meant to run each chain through a
horizontal band in lanes, but it sorted bands and lanes on the x coordinate.
Each chain therefore ran through a vertical strip in x order and hopped over
the height of the core. In the layout of release 1.0.1 the scan nets held
463 mm of the 1.099 m of wire, and detailed placement put 1,261 repair
buffers on them and pulled flops along them (placed HPWL 955,682 um). The
sort now uses y. Placement then sees short chains, puts in 4 repair buffers
and ends at an HPWL of 460,335 um, with setup at placement +47.6 ps against
+42.3 ps. The chains are stitched again after the tree, so the routed
layout keeps only the placement that this gives.

4 Setup of the trial
====================

The trial's flow gave setup of +36.1 ps where release 1.0.1 gave +51.9 ps
(+52.8 ps at sign-off). Its worst ends were the 32-bit event counters of
``u_regs`` (``g_counter[27]``, ``count_q[1]`` to ``count_q[31]``,
+36.1 ps), the output ``qout0_data[127]`` (+36.2 ps, on which the flow reads
12 to 32 ps worse than the sign-off) and the credit input ``qout0_credit``
(+45.7 ps). The same counter path in the release layout had +76.1 ps on the
same timer.

.. code-block:: text

   release 1.0.1  count_q[1]/QN 5.9 fF, 17 cells, remap9565 OR3x2, remap9639 OR4x1 SLVT, ...   slack 76.1 ps
   trial          count_q[1]/QN 4.4 fF, 19 cells, OR3x1, OR2x2, OR4x1, OR2x2 as placed, ...     slack 36.1 ps

The scan input load is not the cause, since the trial's flops drive less
wire on QN. The difference came from repair at global route. In release
1.0.1 global route found 30 failing ends at -35.5 ps before repair, in the
board macro's read address and the egress data of ``g_dest[2]``, on paths
that the vertical scan hops had stretched. Repair then resized 4,571 cells
and rebuilt 54 cones of logic over the whole design, since the router sizes
every cell together before detailed routing, and the counters came out far
above need. In the trial nothing failed at global route (+22.2 ps), the
repair only swept sizes (69 up, 183 down), and the counters kept their
placed logic. The release's setup figure was therefore a side effect of the
long scan wires.

With the stitch sorted (run scan-order-30) setup at global route rose to
+35.2 ps and the counters to +44.4 ps routed, but the worst routed end became
the credit input ``qout0_credit`` into ``g_dest[0].u_egress.credit_returned``
(+31.3 ps in the flow, +30.0 ps at sign-off). That register sat three leaf
levels under ``clkbuf_leaf_0_clk_core`` and was clocked 23 ps before the
mean arrival from which its input budget counts, and hold repair had put
three delay cells (121 ps) on the path for the fast corner. That loss comes
from skew at a port register, which the tree's skew limit addresses.

5 Skew limit
============

A limit of 30 ps let the tree builder keep the branches 26.4 ps apart. At
20 ps it evened them out to 16.0 ps, with 1,320 buffers against 694. The
sign-off's figures of the two layouts are listed below.

.. table:: Tree skew limit, sign-off timing and clocks

   ====================================== ================ ================
   Figure                                 limit 30 ps      limit 20 ps
                                          scan-order-30    scan-order-20
   ====================================== ================ ================
   Setup, func SS                         +30.0 ps         +63.9 ps
   Hold, worst (func and scan, FF)        +12.5 ps         +12.3 ps
   Hold, SS                               +29.0 ps         +30.2 ps
   Port-register skew, func SS            21.2 ps          10.3 ps
   Port-register skew, func FF            22.5 ps          8.8 ps
   Port-register skew, scan SS            21.2 ps          14.3 ps
   Clock-pin slew at TT                   48.7 ps          44.8 ps
   clk_core mean arrival, SS              255.9 ps         266.9 ps
   Clock buffers of the tree builder      694              1,320
   Hold cells (HB)                        3,581            3,481
   Setup at global route (flow)           +35.2 ps         +57.4 ps
   ====================================== ================ ================

The limit of 20 ps was taken. It halves the spread of the func port
registers, clears the credit input path and needs no more hold cells. Its
cost is 626 clock buffers and 11 ps of mean insertion, which stays under
300 ps. Mode scan stays far under its bar of 500 ps. Not all of the setup
gain belongs to the tree, because repair at global route kept its sizing
pass in scan-order-20 (1,766 cells) and took it back in scan-order-30. The
worst path of scan-order-30 was the skew of a port register, however, and
that path is gone. No third limit was tried, since run flow-margins found
limits of 15, 20 and 25 ps to give the same tree.

6 Result
========

The committed flow (run scan-order) is compared below with release 1.0.1.
Timing and clock figures come from the sign-off's checks (run
signoff-trial-3 against run signoff-101), hold cells and hops from
``make hold-report``, and area, cells and wire from the final database.

.. table:: Release 1.0.1 against run scan-order

   ================================== ======================== ========================
   Figure                             Release 1.0.1            scan-order
   ================================== ======================== ========================
   Setup, func SS                     +52.8 ps                 +63.9 ps
   Hold, worst (FF, func and scan)    +12.2 ps                 +12.3 ps
   Port-register skew, func SS        24.6 ps                  10.3 ps
   Port-register skew, scan SS        28.3 ps                  14.3 ps
   Clock-pin slew at TT               49.4 ps                  44.8 ps
   Hold cells (HB)                    8,701                    3,481
   on scan, data, macro, logic, port  6,140, 1,965, 161, 339,  753, 2,508, 0, 220, 0
                                      96
   Hops on one leaf, of 14,026        944                      12,989
   Hops parting 5 or more levels up   4,940                    7
   Cells placed                       74,820                   66,106
   Cell area                          11,131 um2               10,582 um2
   Wire length                        1.098 m                  0.577 m
   Chains                             877 to 878 flops         877 to 878 flops
   Router violations, antennas        0, 0                     0, 0
   ================================== ======================== ========================

The routed floorplan check (``make final-check``) passed with 0 faults and
found 16 chains of 877 to 878 flops, 14,042 in all, one clk_fabric part
behind a lockup latch and no chain ending on a synchronizer's first stage.
The scan shift simulation of the routed netlist (``make scan-shift``) passed
through all 16 chains, 42,198 bits compared. The equivalence check of the
stitched netlist with the RTL (``make equivalence``) was proved. Of the 8,714
cells fewer, 5,220 are hold cells.

7 Not run
=========

Only the timing, electrical and clock checks of the sign-off ran on these
layouts. Routing DRC, LVS, antenna, IR drop and power by the sign-off were
not run, and the whole sign-off of both levels, the ECO level ``fred_eco``
among them, is still to be made on this flow. The equivalence check proves
the stitched netlist before the tree, whose chains differ from the routed
ones. Its proof holds ``scan_en`` at 0, so the order does not enter it, but
the routed netlist itself was not proved.
