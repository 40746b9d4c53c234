=================================================
Run signoff-release: both levels, clean checkout
=================================================

1 Run
=====

``make signoff`` was run from a fresh clone of commit e9c365b, with ``build/``
a new, empty link. It rebuilt ``fred`` from synthesis to GDS, built the ECO
level ``fred_eco`` on the routed ``fred`` database, and ran the sign-off of
both levels side by side (``signoff run ... --record``, 8 cores each), then
the project's own checks of each level and the hand-off views of both. The
whole target took 42 minutes in this run, which is the only time that this
record gives: the time follows the machine and its load. Both levels passed. A second run from a fresh
clone of commit 9292e4b, whose changes since e9c365b are documents and run
records only, gave the same verdicts, the same results of the project's own
checks and the same sign-off figures, all 109 of ``fred`` and 117 of
``fred_eco`` but the simulators' wall time.

.. code-block:: text

   SIGNOFF PASS fred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 877 to 878 flops, 42198 bits compared            (fred)
   SCAN SHIFT PASS: 16 chains, 877 to 904 flops, 43806 bits compared            (fred_eco)
   four-state test=both_resets: exit 0, 0 unknown control outputs, 0 other errors (both levels)
   floorplan check, routed: 0 faults                                            (both levels)
   RETENTION PASS, kept share 100.00 % (limit 97.00 %), 506 cells added
   Verdict: EQUIVALENT (exit 0)                                                 (ECO netlist, patched RTL)

2 Figures
=========

The sign-off's figures of the two levels are listed below, with those of the
first signed-off run of ``fred`` (signoff-first-pass, commit 4a168db).

.. table:: Sign-off figures

   ================================== ================== ============ ============
   Figure                             signoff-first-pass fred         fred_eco
   ================================== ================== ============ ============
   Setup, func SS                     +38.2 ps           +37.9 ps     +37.9 ps
   Hold, worst (FF, both modes)       +3.5 ps            +11.8 ps     +11.8 ps
   Port-register skew (scan mode)     29.5 ps            29.5 ps      29.6 ps
   clk_core mean arrival, SS          253.0 ps           253.0 ps     253.7 ps
   Clock pin slew, TT                 49.8 ps            49.8 ps      57.5 ps
   Static IR drop, worst rail         1.01%              1.01%        1.01%
   Power (TT, workload activity)      55.2 mW            55.2 mW      55.5 mW
   Cells from synthesis               57,045             57,045       57,339
   Cells in the layout netlist        72,745             74,516       75,022
   Hold cells (HB) in the layout      6,727              8,678        8,713
   Cell area                          11,019 um2         11,117 um2   11,177 um2
   Mutants, all / control             29 of 30 / 20      29 / 20      29 / 20
   Coverage, lines / branches         100% / 100%        100% / 100%  100% / 100%
   Workload, idle latency             3.861, 7           3.861, 7     3.861, 7
   Throttled workload (LIMIT 8)       no throttle        no throttle  1.998
   Router and deck DRC                0                  0            0
   ================================== ================== ============ ============

The figures that moved from the first signed-off run have these causes. Hold
rose from +3.5 to +11.8 ps, and the hold cells from 6,727 to 8,678, because
the detailed route stage now repairs hold once more on the extracted layout
(``runs/flow-margins.rst``). The same repair cost 0.3 ps of setup and 98 um2.
The first-pass netlist count of 72,745 was read from that run's build. In
``fred_eco`` the 56 new flops on 23 plain leaves add load to those leaves, so
the clock pin slew at TT rose from 49.8 to 57.5 ps against 60 ps, and the
mean arrival by 0.7 ps. Mutants and coverage of ``fred_eco`` are those of the
patched RTL and bench.

3 ECO
=====

The ECO stages of this run gave the figures below.

.. table:: ECO stages, run signoff-release

   ================== ============================================================
   Stage              Result
   ================== ============================================================
   netlist patch      463 cells: 56 flops, 358 cone cells, 49 by hand
   place              largest move 6.8 um, 23 plain leaves, no frozen cell moved
   route              683 changed nets, 9,476 clock and port nets held, 15 frozen
                      nets under new cells routed again, 7 held port nets under
                      new cells routed again, 0 violations, no held wire changed
   repair, round 1    setup +26.5 ps, hold -23.9 ps, 33 slew violations before
                      (flow extraction), 43 cells added, none resized
   route, round 1     72 nets, 0 violations
   repair, round 2    setup +26.1 ps, hold +12.1 ps, nothing to repair
   retention          81,773 frozen cells all in place, 506 added, fillers
                      392,372 before and 390,459 after
   ================== ============================================================

The seven port nets routed again are the outputs of buffers on input port
nets, whose wires crossed the sites of new cells. No clock net was routed
again except the 23 leaves that took a new flop.

The worst setup path of each release loop at SS, on the flow's extraction
(``make loop-slack``), is given below. The loop keeps its logic depth. The
allow flag of a destination now starts its worst path at destinations 0, 1
and 3, because the flag and its OR gate sit beside the release unit but
further from the head flags than the enable's old driver.

.. table:: Release loop slack, run signoff-release

   ===== ========== ============= ================================================
   Dest  fred (ps)  fred_eco (ps) Worst path of fred_eco
   ===== ========== ============= ================================================
   0     112.0      64.4          throttle allow_q to head_oldest[0]
   1     97.4       39.4          throttle allow_q to head_oldest[3]
   2     75.8       63.3          head_oldest[3] to copy_count[1][0][2]
   3     92.4       66.0          throttle allow_q to copy_count[2][2][2]
   ===== ========== ============= ================================================

4 Not run or open
=================

The run did not repeat the second mutant draw (``--seed 2``), which the bench
records give (``runs/bench-mutant-closure.rst``, ``runs/bench-throttle.rst``).
The random-start reset runs (``make bench-reset-random``) were not run on the
patched bench. In each level's draw one mutant survives, the queue index of
the release unit's empty flag, which the records argue equivalent because
STATUS.QUEUE_EMPTY also takes the staging unit's flag, and the sign-off does
not prove it.
