=====================================================
Run fast-first: first layout of fred_fast at 800 ps
=====================================================

The speed grade ``fred_fast`` runs clk_core at 0.800 ns. Its first layout
was synthesized from the frozen RTL under the grade's constraints, laid out
with the scripts and settings of ``fred`` through the clock tree and global
route, and given the early sign-off. The same layout was then routed and
given the sign-off's slack and electrical checks, to learn what the
sign-off reads before any lever is tried. No closure lever beyond synthesis
for 800 ps was used.

Before that layout was built, the grade was made one parameter of the
constraints and the flow, and ``fred`` was built twice to its final DEF to
show that the refactor leaves it unchanged.

1 Method
========

1.1 Builds
----------

Every build ran on this machine in its own folder under the build link of
the ``fast`` branch, one after another or side by side, with the layout
thread counts that the settings give (8 for ``fred``, 4 for ``fred_fast``).
The builds are listed below.

.. table:: Builds of the run

   ================= ================================ ===================================== ===========
   Build             Source                           Command                               Time
   ================= ================================ ===================================== ===========
   fred, reference   main at 5bdea2d, a copy outside  ``make final``                        4 min 26 s
                     the checkout
   fred, branch      3fe232c                          ``make final``                        4 min 17 s
   fred_fast         3fe232c                          ``make GRADE=fred_fast synth``,       22 s,
                                                      ``make GRADE=fred_fast global-route`` 2 min 56 s
   fred_fast, route  3fe232c                          ``make fast-final``                   2 min 18 s
   ================= ================================ ===================================== ===========

The checks and reports that followed, all at c4988cf or later with the same
stage hashes, are listed below.

.. code-block:: text

   make fast-equivalence                  # reference and eqcheck, 12.6 s
   make fast-floorplan-check              # floorplan and placed stages
   make fast-floorplan-check-fault
   make early-route-fast                  # signoff --early on 8_global_route.def
   make fast-timing                       # signoff --only slack,electrical on the routed DEF
   make function-fast                     # signoff --only lock,design,bench
   make GRADE=fred_fast global-route-reports hold-report
   make fast-final-check; make final-check; make hold-report        # fred and fred_fast, routed
   make global-route-reports; make floorplan-check; make early       # fred
   make margin-grade MARGIN_DB=build/fast/layout/8_global_route.odb MARGIN_DIR=...
   make margin       MARGIN_DB=build/flow/layout/8_global_route.odb MARGIN_DIR=...
   make margin-grade MARGIN_DEF=build/fast/final/fred.def MARGIN_SPEF=build/fast/final/fred.spef MARGIN_DIR=...
   make margin       MARGIN_DEF=build/flow/final/fred.def MARGIN_SPEF=build/flow/final/fred.spef MARGIN_DIR=...

The SLVT share and cell count at global route were read by the floorplan
check in its placed stage on each ``8_global_route.odb`` (laypnr by hand,
``CHECK_STAGE=placed``), because no make target runs it there.

1.2 Constraints of the grade
----------------------------

The constraints of both modes read ``constraints/grades/GRADE.tcl``. The
values of the two grades are listed below (ps). The scan mode keeps the
clocks and budgets of ``fred`` and takes only the reset bound from the
grade.

.. table:: Values of the grades (ps)

   ==================================== ============ ============
   Value                                fred         fred_fast
   ==================================== ============ ============
   clk_core period                      889          800
   clk_core setup uncertainty           26.7         24
   clk_fabric period                    1667         1667
   clk_fabric setup uncertainty         50           50
   hold uncertainty, both clocks        8            8
   quad ingress in, out                 360, 400     324, 360
   tickets in, out                      400, 400     360, 360
   egress and credit in, out            580, 580     580, 580
   AHB-Lite in, out                     830, 830     830, 830
   crossing and reset-pin bounds        889          800
   ==================================== ============ ============

Synthesis stops unless the clocks it read have the grade's periods, which
was seen to fail on a script that set the grade's period to 700 ps
(``clock clk_core is not at the 700 ps of grade fred (889.0)``, exit 1).

2 fred unchanged
================

The final DEF and netlists of both ``fred`` builds are compared below. All
are byte-identical, as is the stitched netlist that CI proves.

.. table:: fred from main and from the branch

   ============================= ============= ==================
   File                          Bytes         sha256 (first 16)
   ============================= ============= ==================
   ``final/fred.def``            123,155,098   ef183fc4a39666cd
   ``final/fred.v``              9,351,021     d1b4317b5c6a11a5
   ``synth/fred.v``                            c217d67cab984466
   ``layout/5_scan_stitch.v``                  92b7cb123b968e49
   ``final/fred.spef``                         26b350fb05e786af
   ============================= ============= ==================

The stage hashes differ, because the constraints, settings and synthesis
script changed (synthesis 4e82309096cb on main and 034374830dae on the
branch, finish 99ad32468ba8 and a43934107e92). The early sign-off of the
branch's ``fred`` (``make early``) and its floorplan check passed as
before, with 51.98% at floorplan.

3 Synthesis at 800 ps
=====================

``fred_fast`` was synthesized at high effort under the grade's constraints,
on the LVT and SLVT libraries and barred cells of ``fred``. The synthesis
tool kept the high-effort build, and its estimate missed 800 ps by 35 ps on
an egress output. The netlists are compared below.

.. table:: Synthesized netlists

   ======================= ============ ============
   Figure                  fred         fred_fast
   ======================= ============ ============
   Clock                   889 ps       800 ps
   Effort                  medium       high
   Standard cells          57,045       56,198
   of them flops           14,042       14,042
   inverters               9,098        8,673
   logic                   33,682       33,271
   SLVT share              5.9%         9.7%
   Cell area (scan twins)  9,743.1 um2  9,728.5 um2
   Utilization, floorplan  51.98%       51.93%
   ======================= ============ ============

The grade costs no area at synthesis: the high-effort build for 800 ps came
out 0.15% smaller than the medium-effort build for 889 ps. The stitched
netlist of ``fred_fast`` is equal to the RTL (``make fast-equivalence``,
``Verdict: EQUIVALENT (exit 0)``).

4 Layout at global route
========================

Both levels were timed by the flow at global route, with the router's
estimate of the wires. The figures are listed below.

.. table:: Layouts at global route, flow's timer

   ============================= ============ ============
   Figure                        fred         fred_fast
   ============================= ============ ============
   Cells (without taps)          66,317       65,675
   SLVT share                    4.0%         8.4%
   Design area, macros included  16,462 um2   16,439 um2
   Setup, ss_func                +25.6 ps     +1.2 ps
   Setup, ss_scan                +843.6 ps    +753.0 ps
   Hold, worst (ff_func)         +10.0 ps     +10.0 ps
   Hold cells (HB)               2,533        2,367
   on scan inputs                295          471
   on data inputs                1,717        1,391
   on macro inputs               77           115
   Port-register skew, ss_func   9.9 ps       11.2 ps
   ============================= ============ ============

The early sign-off of the ``fred_fast`` layout at global route passed every
check that it runs, in 2 min 33 s (lock, taps, constrained 19 of 19, exceptions
3 of 3, sdc 23 of 23, with ``max_delays_ns=0.8``). Its floorplan check
holds die, 3,034 rows and 20 of 20 macros equal to ``fred``'s floorplan,
and reads 51.93% at floorplan against the ceiling of 55%. The fault case
failed on each of its three broken inputs: a moved scoreboard macro
(``in fred at (0 57840)``), a ceiling of 50% (``51.93 % at floorplan, at
most 50 %``) and no reference.

5 Setup endpoints at 800 ps
===========================

The endpoints under +180 ps at SS in mode func were counted by group with
the histogram of run fast-margin, under the constraints of ``fred_fast``.
The failing endpoints and the worst slack of each group are listed below.
The first column is run fast-margin (routed release 1.2 layout, sign-off
parasitics). The others are the builds of this run, at global route with
the estimate and routed with the flow's extraction.

.. table:: Failing endpoints and worst slack at 800 ps, SS func (ps)

   ========= ============ ============ ============ ============ ============
   Group     fred, run    fred, global fred_fast,   fred,        fred_fast,
             fast-margin  route        global route routed       routed
   ========= ============ ============ ============ ============ ============
   counters  13, -17.0    46, -60.6    0, +34.4     33, -49.2    0, +42.8
   release   1, -6.1      12, -45.8    0, +34.7     3, -18.1     0, +45.8
   heads     14, -13.2    70, -46.5    0, +39.5     41, -41.0    0, +48.4
   ingress   0, +9.7      10, -38.4    0, +52.5     0, +2.0      0, +73.2
   pointers  2, -7.7      4, -55.1     0, +33.2     2, -38.7     0, +43.4
   egress    23, -23.3    9, -20.0     0, +43.5     5, -19.0     0, +41.9
   credit    3, -13.9     4, -24.6     0, +2.8      3, -20.3     0, +6.7
   gating    0, +23.3     1, -5.2      0, +38.6     0, +38.2     0, +78.3
   other     0, +23.2     10, -60.0    0, +48.1     0, +3.8      0, +82.9
   all       56, -23.3    166, -60.6   0, +2.8      87, -49.2    0, +6.7
   ========= ============ ============ ============ ============ ============

The ``fred`` of main is not the layout of run fast-margin: at 889 ps its
worst routed endpoint by the flow's timer is +37.1 ps (a counter), where
the release 1.2 layout read +63.0 ps. Synthesis for 800 ps closes every
group. The counter carry now runs through 13 SLVT cells of 19 (625 ps of
logic, where run fast-margin read 677 ps on 19 LVT cells), and the release
lookup and the head
paths keep +34 to +48 ps with 10 and 18 SLVT cells. Under +180 ps there
are 4,018 routed endpoints against 4,959 for ``fred`` at 800 ps.

6 Sign-off reading of the routed layout
=======================================

The sign-off's slack and electrical checks passed on the routed
``fred_fast`` (36 and 13 items, 6.5 min). The figures are listed below,
beside the flow's reading of the same layout.

.. table:: Routed fred_fast

   ============================== ============================ ===========================
   Figure                         Sign-off (``fast-timing``)   Flow (finish stage)
   ============================== ============================ ===========================
   Setup, func SS                 +5.7 ps                      +6.6 ps
   Output setup, func SS          +62.0 ps
   Setup, func TT and FF          +65.2 and +94.9 ps
   Hold, worst                    +12.3 ps (func FF)           +12.3 ps (ff_func)
   Hold cells (HB)                                             3,282 (``fred``: 3,386)
   SLVT share (routed check)                                   8.3% of 66,507 cells
   Utilization, routed                                         55.02% (``fred``: 55.10%)
   ============================== ============================ ===========================

The worst setup path at SS in both readings is the credit input
``qout3_credit`` into ``g_dest[3].u_egress.credit_returned``. The 580 ps
budget leaves the block 220 ps, of which the input's port buffer, a delay
cell, and a hold cell behind the gate take 116 ps (flow's report):

.. code-block:: text

                         580.0  845.7 v input external delay
        1    0.5    8.5    1.3  847.0 v qout3_credit (in)
        1    2.9   42.7   38.1  885.0 v input5950/Y (HB1xp67_ASAP7_75t_L)
        1    1.0   11.7   26.0  911.1 v _073105_/Y (AND2x4_ASAP7_75t_SL)
        1    0.7   27.7   77.5  988.6 v hold8709/Y (HB4xp67_ASAP7_75t_L)

The worst hold path at FF is a scan hop between two spare flops
(``spare_c01_flop0`` to ``spare_c01_flop1``).

The sign-off's frozen and clock checks were then run on the same routed
layout by hand, ``signoff run signoff/fred_fast.toml --only frozen,clocks
-j 4 --out build/fast/signoff-frozen`` (16 min). Both passed, with the
figures below.

.. table:: Frozen and clock checks of the routed fred_fast

   =================================== ===================================
   Item                                Reading
   =================================== ===================================
   Pins, pin order, outline            0 changes against the routed ``fred``
   Port-register skew, func, clk_core  10.2 ps at SS (limit 40 ps), 6.8 at TT,
                                       8.6 at FF
   Port-register skew, scan, clk_core  18.2 ps at SS (limit 500 ps)
   Clock-pin slew at TT                42.1 ps (limit 60 ps)
   Clock skew, latency                 29.9 ps, 264 ps
   =================================== ===================================

The power and IR checks were run last, also by hand, ``signoff run
signoff/fred_fast.toml --only power,ir -j 4 --out build/fast/signoff-power``
(10 min). Both passed. The power check found the workload running clk_core
at 0.8 ns, the period that mode func signs off. Its figures are listed
below beside those of ``fred`` in release 1.2 (run signoff-120, which is
not the ``fred`` layout of this run).

.. table:: Power at TT on the workload and static IR drop

   ========================== ============ ===================
   Figure                     fred_fast    fred, signoff-120
   ========================== ============ ===================
   Power, total               59.38 mW     53.89 mW
   of it leakage              2.756 mW     2.738 mW
   of it clock tree           6.70 mW      6.24 mW
   of it macros               36.27 mW
   IR drop, VDD and VSS       0.96%, 0.95% 1.03%
   ========================== ============ ===================

The total rises 10.2% with the clock, against the plan's estimate of about
11%, and leakage rises 0.7%.

The bench runs of the design file at 0.800 ns passed (``make
function-fast``): 3.861 quads per cycle and an idle latency of 7 cycles, as
``fred``.

7 What fails and the next lever
===============================

Nothing failed in this run. Setup and hold are met at SS, TT and FF in
both modes by the sign-off's reading. On the routed layout every group of
section 5 but the credit inputs keeps at least +41.9 ps by the flow's
timer, and the credit input keeps +5.7 ps at sign-off. It is therefore the
first path for a lever if the whole sign-off or a later change takes its
margin. The plan's lever for it is sizing and the SLVT twins of its port
cells, with the register placed by the pin. Its 116 ps of delay cells
serve hold, so any cell taken out there must be counted against the hold
of the same input.

The next step is the whole sign-off of the level (``make
signoff-fred_fast``), which judges what this run did not: power at the
DRC, LVS, the gate-level simulations, equivalence of the routed netlist,
the corners and the rest, on one run of all checks.

8 Not covered
=============

* The whole sign-off of ``fred_fast`` was not run, nor its hand-off views
  or scan shift. Of the sign-off's layout checks only slack, electrical,
  frozen, clocks, power and IR judged the routed level, each in a run of
  its own. Its GDS was merged
  (``make fast-gds``) but no deck has read it.
* The sign-off's slack check was run on the routed layout only, not at
  global route, and only for ``fred_fast``. The ``fred`` columns of section
  5 for this run are the flow's timer, not the sign-off's.
* Power was compared with the ``fred`` of release 1.2, not with the
  ``fred`` built in this run.
* ``make ci`` was not run whole. Its ``fred_fast`` steps ran one by one as
  listed in section 1.1, and ``make ci-fast`` as one call was not timed.
* Each endpoint counts with its worst path, as in run fast-margin.
