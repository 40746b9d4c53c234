=====================================================================
Run rf64-port-slack: port reading of fred_rf64 and its second layout
=====================================================================

The first routed layout of ``fred_rf64`` (run rf64-first-signoff) passed
the sign-off, but the flow read 2,220 of its output paths up to 47.7 ps
under the sign-off, where ``fred``'s flow reads the same paths 12 to 32 ps
low. This record gives the cause, the port reading chosen for the level,
and the second layout built under it, which is the layout to release.

1 Method
========

``flow/rf64/port_reference.tcl`` (``make rf64-port-reference``) reads a
routed database with its extracted wires under the router's own reading
and reports, for each clock with port budgets, the clock pins that the
sign-off's SDC helper counts in the router, the mean arrival at SS and FF
with and without the macros' pins, and the reference register of each
reading with its early and late arrival at both corners. The sign-off's own
picks are read from the effective constraints of its run. It also counts
the clock tree levels that each pick shares with the registers that launch
four outputs. ``make rf64-port-reference-fault`` runs it without the
sign-off's constraints, and it stops, as it must.

``flow/rf64/port_hold_trace.tcl`` is a trial file that wraps the hold
repair of a stage. ``make rf64-port-hold-trace`` runs one stage again from
the build's database into a scratch folder, under a reading and macro
setting of its own, and lists each output port that the repair pads, with
its hold slack in each scene before the repair. Run under the level's
settings, each traced stage wrote a database byte-identical to the build's.

The second layout was built at commit aa7c4e0. Both layouts were built at
8 threads. The first layout was kept in a copy
of its build folder and read there. The placed databases of both builds are
byte-identical, since the reading enters the flow at the clock tree.

2 Cause
=======

The port budgets count from a reference register near the mean clock
arrival. Under ``port_reference pin`` the router keeps that register as the
delay's reference pin and reads an output's setup with the register's early
arrival, less only the reconvergence credit of the clock path that it
shares with the launching register. The sign-off reads setup with the late
arrival at SS. The flow's shortfall on an output is therefore the
reference's spread between early and late arrival at SS, less the credit.

On the first layout the router picked
``g_dest[1].u_release.g_queue[2].word[25]``, behind a clock gate of the
release unit, with an early arrival of 262.01 ps and a late one of
310.23 ps at SS. The egress registers share only the first two or three
buffers of the tree with it. For ``qout3_data[74]`` the credit is 10.6 ps,
which leaves 48.2 - 10.6 = 37.6 ps, against the 37.3 ps that the port slack
check found. Outputs whose launching register shares only the clock root
lose the whole spread, up to 47.7 ps. In ``fred`` the pick's spread is
41.7 ps (234.31 to 275.98 ps) and the mean arrival at SS is 255.1 ps
against 286.1 ps here. The larger die and its longer tree widen the spread
by about 6 ps, and the pick's branch gives less credit.

.. code-block:: text

   first layout, make rf64-port-reference (ps)
   clk_core: 14195 clock pins counted by the helper, 36 of them on macros (rclk)
     ss_func  mean 286.10 ps with the macros, 286.26 ps without, macros alone 223.87 ps
   clock      pick                                     SS early  SS late FF early  FF late
   clk_core   router's reading, macros counted           262.01   310.23   168.87   197.42
   clk_core   sign-off's way, SS late, macros counted    264.06   308.15   173.00   200.33
   clk_core   sign-off's way, SS late, macros left out   262.75   309.77   171.62   200.23
   clk_core   sign-off's run at SS                       262.66   309.86   167.22   194.85

The macros' clock pins move the pick but are not the cause of the gap. The
helper counts the 36 read clock pins of the 72 macro clock pins, which are
clocked about 60 ps ahead of the registers and pull the SS mean down by
0.16 ps. With them left out the router would pick
``g_dest[3].u_release.copy_match[1][1][3]``, whose spread is 46.0 ps, so
the gap would stay. Under the sign-off's way of picking, however, they
matter. Counted, they move the SS pick to a select register whose late
arrival is 1.7 ps under that of the sign-off's pick. Left out, the pick is
0.09 ps from it.

3 Choice
========

``flow/levels/fred_rf64.tcl`` now sets ``port_reference signoff`` and
``port_reference_macros 0``, as ``fred_tall`` does. The flow picks the
register as the sign-off does, at SS for the late arrival and at FF for the
early one, among the registers alone, and the output delays become plain
delays less that arrival. ``fred`` and ``fred_fast`` keep the readings they
were released with. The reading enters at the clock tree stage. Since the
level's settings file changed, make ran every stage again. Synthesis
through detailed placement gave byte-identical results, and the layout
differs from the clock tree on.

4 Second layout at global route
===============================

Both global-route databases were timed with the same histogram script
(``make margin-grade``, global-route wires, SS) and the same hold report.
Neither has overflow at the end of global routing.

.. table:: Worst setup by structure at global route, SS (ps)

   ========== ======= =======
   Structure  First   Second
   ========== ======= =======
   counters   +22.6   +52.7
   release    +32.9   +44.1
   heads      +28.9   +31.6
   ingress    +40.5   +44.4
   pointers   +46.8   +56.1
   egress     +39.9   +31.5
   credit     +56.3   +55.7
   gating     +59.5   +73.8
   other      +45.9   +114.7
   ========== ======= =======

The flow's own worst setup at global route rose from +22.6 to +31.9 ps.
The egress group's worst path is an internal two-cell path, 8.4 ps under
the first layout's. Its cause was not traced, since the routed layout keeps
+54.7 ps there (section 6).

.. table:: Hold cells by load at global route

   ======== ====== ======
   Load     First  Second
   ======== ====== ======
   scan     295    312
   data     767    686
   logic    583    728
   port     6      60
   all      1,651  1,786
   ======== ====== ======

The layout was judged close enough to route in detail.

5 Hold cells on the ports
=========================

The six port cells of the first layout each sit between the output buffer
and a port of destination 1 (``qout1_data[24]``, ``[28]``, ``[33]``,
``[56]``, ``[94]`` and ``[120]``). The clock tree stage placed them, and
later stages kept them. Run again from the placed database under the
router's reading with the macros counted (``make rf64-port-hold-trace
HOLD_TRACE_STAGE=clock_tree HOLD_TRACE_READING=pin HOLD_TRACE_MACROS=1``),
the stage padded the same six ports. Before its repair it read their hold
at +17.7 to +17.8 ps at FF and +43.7 to +45.2 ps at SS, in both modes,
against its margin of 5 ps. No check, mode or corner asked for them.

.. code-block:: text

   7_clock_tree round 1 margin 5 ps: qout1_data[56]   +1 cells (1 now)  ss_func 45.18  ss_scan 45.18
     ff_func 17.82  ff_scan 17.82  under the margin: none

Under the chosen reading the same stage pads no output port, and the six
cells are gone. The second layout has 60 port cells instead, all on the 34
AHB outputs (``hrdata[31:0]``, ``hreadyout``, ``hresp``), placed by the
hold repair of the global route stage, whose trace reads every one of them
at +39.8 to +52.2 ps at FF before the repair, against a margin of 10 ps.
This is the padding that ``fred_fast`` and ``fred_tall`` show under the
same reading (run record tall-signoff, section 4), with the same cause, and
it is listed as open in the README for all three levels. The AHB outputs
keep +497.5 ps of setup at SS and +104.9 ps of hold at FF in the sign-off
with the cells in place.

6 Second layout
===============

The second layout routed with no router or antenna violation. The flow
read +47.6 ps of setup and +12.2 ps of hold after finish. ``make
signoff-fred_rf64`` signed it off in 23 min 27 s, sign-off and checks:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fred_rf64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 890 to 891 flops, 42818 bits compared
   four-state test=both_resets: exit 0, 0 unknown control outputs, 0 other errors
   view at SS in the top: 20 slacks within 2.0 ps of the flat sign-off
   view at TT in the top: 20 slacks within 2.0 ps of the flat sign-off
   view at FF in the top: 20 slacks within 2.0 ps of the flat sign-off
   36156 port paths compared, largest gap 0.6 ps, limit 2.0 ps
   bump map: signoff/fred_rf64.toml matches the straps of build/rf64/layout/6_detail_place.def

The routed floorplan check found 0 faults, with the farthest cell 19.63 um
from a spare group. On the second layout the flow picks
``g_src[0].u_ingress.g_entry[0].stored[70]`` at SS (late 310.45 ps) and
the sign-off ``stored[116]`` (310.46 ps in the flow's timer). At FF the
early arrivals of the two picks differ by 0.04 ps.

.. table:: First and second layout

   ============================== ========= =========
   Figure                         First     Second
   ============================== ========= =========
   setup, func SS (sign-off)      +30.7 ps  +48.5 ps
   hold, every scene (sign-off)   +12.2 ps  +12.2 ps
   setup of heads, routed         +50.3 ps  +47.6 ps
   setup of egress, routed        +47.1 ps  +54.7 ps
   hold cells                     2,770     2,982
   of them on ports               6         60
   cells, routed                  71,767    71,482
   SLVT share                     4.4%      4.2%
   port-register skew, func SS    10.4 ps   10.7 ps
   clock-pin slew at TT           43.8 ps   44.4 ps
   power at TT                    82.17 mW  82.03 mW
   IR drop, VDD and VSS           1.29%,    1.29%,
                                  1.17%     1.18%
   port paths, largest gap        47.7 ps   0.6 ps
   ============================== ========= =========

The figures of the second layout against ``fred`` were written by ``make
rf64-figures`` and go into the release notes with the release run.

7 Not covered
=============

* The second layout was built in the development build, not from a clean
  checkout. Run signoff-150 later built it from a clean checkout of 0c47192
  with a byte-identical final DEF and netlist.
* Why the hold repair pads ends that meet its margin was not found, here
  or in the other two levels.
* Ties near the mean are not removed. A later layout whose picks differ by
  more than 2 ps in late arrival would fail the port slack check again.
* The traced stages were run from the databases of the second build. The
  first layout's clock tree stage was reproduced from the shared placed
  database, and its global route and detailed route stages were not traced.
