========================================================
Run tall-signoff: first routed layouts of fred_tall
========================================================

The first floorplan of ``fred_tall`` (run tall-first-route) was routed in
detail and signed off twice, at two commits. Both layouts passed the
sign-off at the first try, so no lever of closure (density caps, band
order, sizing or SLVT on failing cones, an ECO stage) was used. The first
layout failed one project check, the agreement of the flow's port slack
with the sign-off's, by 0.4 ps. Its cause and fix are given here, with the
second layout, which passed every check of the level.

1 Runs
======

Both layouts were built by ``make tall-layout`` in the working build at 8
threads, each followed by ``make signoff-fred_tall`` (the level's sign-off
and its own checks). The runs are listed below.

.. table:: Layouts and sign-off runs

   ======== ======== ======================================= ================================================
   Layout   Commit   Sign-off                                Project checks
   ======== ======== ======================================= ================================================
   first    e4dda3f  SIGNOFF PASS, 28 passed (1,168 s)       all passed but ``tall-port-slack`` (2.4 ps gap)
   second   6f0b38d  SIGNOFF PASS, 28 passed (1,267 s)       all passed, port slack within 0.8 ps
   ======== ======== ======================================= ================================================

The figures of both layouts are listed below, from the sign-off's report
and the level's checks.

.. table:: Figures of the two layouts

   ============================ ============ ============
   Figure                       first        second
   ============================ ============ ============
   Setup, func SS (sign-off)    +59.0 ps     +68.6 ps
   Hold, worst (sign-off)       +12.1 ps     +12.3 ps
   Setup, flow after finish     +58.6 ps     +68.6 ps
   Hold, flow after finish      +12.2 ps     +12.3 ps
   Cell area                    10,657 um2   10,669 um2
   Wire length                  600,549 um   601,140 um
   Power at TT                  53.63 mW     53.61 mW
   Hold cells (HB)              2,967        2,958
   Port paths, largest gap      2.4 ps       0.8 ps
   ============================ ============ ============

2 Cause of the port-slack gap
=============================

On the first layout every port path of ``clk_core`` read 2.0 to 2.4 ps
apart from the sign-off at SS, inputs better and outputs worse, while FF
and ``clk_fabric`` agreed within 0.3 ps. Such a uniform offset comes from
the reference register, whose late arrival every SS port budget counts
from. The flow and the sign-off had picked different registers:

.. code-block:: text

   flow      g_dest[3].u_release.copy_ptr[1][0][1]$_DFFE_PP_/CLK   late 282.71 ps
   sign-off  u_regs.g_counter[25].g_mapped.count_q[8]$_DFF_P_/CLK   late 284.70 ps (flow's timer)

Both lie within 0.1 ps of the mean arrival (midway between early and late,
262.59 and 262.68 ps), but their late arrivals differ by 2.0 ps. The flow
took its registers from the helper that the sign-off's SDC file gives the
router, which counted 14,129 clock pins of ``clk_core``. The sign-off's
clock check counts 14,109. The 20 more are the clock pins of the 20 macros,
which the helper's macro test does not see in the router and which the
sign-off leaves out. They are clocked three levels ahead of the registers,
so they pulled the flow's mean down by 0.08 ps, enough to change the pick.

3 Fix
=====

A level setting, ``port_reference_macros``, now decides whether the
macros' clock pins count among the registers whose mean picks the
reference. ``fred_tall`` sets it to 0 (``flow/levels/fred_tall.tcl``), and
``flow/common.tcl`` then drops every pin of a block master before it takes
the mean. ``fred_fast`` keeps 1, the reading it was released with, so that
its layout stays as released. Its port slack agreed with the sign-off's
within 0.4 ps in run fast-port-slack.

On the first layout, read again with the fix, the flow counts 14,109 pins
and its SS mean is 262.66 ps, against the sign-off's 262.6 ps. It picks
``g_dest[3].u_release.g_queue[0].g_entry[0].record[1]`` (late 283.54 ps),
and the largest gap falls to 1.6 ps. The pick still differs from the
sign-off's, because dozens of registers lie within 0.1 ps of the mean and
the two timers' means differ by a few hundredths of a ps. The remaining
gap is that of the late arrivals of the two picks, which the second layout
brings to 0.8 ps.

.. code-block:: text

   make tall-port-slack, second layout
   35984 port paths compared, largest gap 0.8 ps, limit 2.0 ps

4 Not covered
=============

* Neither layout was made from a clean checkout. The release run does that.
* Ties near the mean are not removed. A later layout whose picks differ by
  more than 2 ps in late arrival would fail ``tall-port-slack`` again.
* ``fred_fast`` still counts the macros' clock pins, which was not changed
  so that its final DEF and netlist stay as released.
