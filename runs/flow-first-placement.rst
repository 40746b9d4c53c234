==========================================
Run flow-first-placement: full RTL placed
==========================================

1 Run
=====

The first complete RTL was taken from synthesis through the floorplan, the
power grid, the scan swap, global placement, the scan stitch and detailed
placement, with ``make ci``, first with RESIDENT_TILES at 128 and then at
64, the value that the first count led to. Timing is at SS (0.63 V, 100 C)
on estimated wires with ideal clocks, scan flops and clock gates in place,
5% early and late derates (10% on the SRAMs) and the setup uncertainty of
26.7 ps. The whole of ``make ci`` took 3 min 33 s and 3 min 50 s in two runs
from an empty build folder on 8 threads, about three quarters of it in the
early sign-off run. The figures below are those of the run at 64 unless the
128 column gives them.

2 Synthesis
===========

The standard cells of both syntheses are listed below by kind; each has 20
macros on top.

.. table:: Cells after synthesis

   ============ ========== ==========
   Kind         64 slots   128 slots
   ============ ========== ==========
   flops        14,041     15,410
   clock gates  123        123
   buffers      88         98
   inverters    9,131      11,462
   logic        33,828     39,747
   ties         2          2
   all          57,213     66,842
   ============ ========== ==========

SLVT cells are 6.0% of the standard cells after synthesis and 2.2% after
placement repair. At 128 slots the flops lay mostly in the release units
(8,464 over the four destinations), the scoreboards (2,708), the ingress
units (1,568) and the registers (1,008).

3 Floorplan and placement
=========================

The outline came to 219.078 x 136.890 um of core (aspect 1.600) at 52.01%
utilization after the scan swap, taps and end caps included; at 128 slots
it was 228.096 x 142.560 um. The staging row sits 8 um under the north edge
with 8.0 um pair channels, and the scoreboard macros stand 6 um below it.
The floorplan check found no fault, with these release region densities::

   release region 0 density           44.0 % (980 um2 free)
   release region 1 density           49.0 % (892 um2 free)
   release region 2 density           56.3 % (764 um2 free)
   release region 3 density           43.4 % (991 um2 free)

The 16 chains hold 877 to 878 flops, and the clk_fabric flops close one
chain behind the lockup latch.

The figures of the stages are given below.

.. table:: Timing by stage

   ======================= ========= ======== ========= ===========
   Stage                   WNS (ps)  TNS (ps) Hold (ps) Utilization
   ======================= ========= ======== ========= ===========
   global placement, 64    +77.1     0        not read  52.0%
   detailed placement, 64  +47.6     0        -6.7      53.9%
   detailed placement, 128 +42.6     0        -6.8      54.0%
   ======================= ========= ======== ========= ===========

The latest paths after repair are the 32-bit event counters of the
register unit (``u_regs.g_counter[7].g_mapped.count_q[2]`` to
``count_q[31]``, 21 cells deep, +47.6 ps); the 20 latest paths are all such
counters. The release loop is not among them. The hold misses are input
ports into their first registers (``hwdata`` into ``u_bridge.held_wdata``,
``tkt_data`` into ``u_ticket``), which read 0 ps of input delay against an
ideal clock; they are for the hold repair after the clock tree.

4 Congestion
============

A trial global route of the placed design reads::

   [INFO GRT-9041] The design will route. A first detailed routing leaves
   8716 violations among 65828 nets, 1.0 a net where they lie. The tightest
   area, (36.5, 112.9) (38.8, 115.1) um, asks for 121% of what detailed
   routing fills with ease; 24% of the die asks for over 100%

The crowded places lie along the pin edges of the scoreboard macros and of
the staging macros in the pair channels, not at the channel mouths, so no
soft blockage was placed there.

5 Not checked
=============

The design is not routed, and there is no clock tree, so hold, clock skew
and the port budgets against the mean clock arrival are not judged yet. The
early sign-off run passed its lock, placement, constrained, exceptions and
sdc checks (SIGNOFF PARTIAL). The equivalence check proved the stitched
netlist of the global placement equal to the RTL with scan_en at 0. The
netlist after placement repair, which rebuilt 354 cones of logic, was not
proved.
