================================================
Run fast-signoff: whole sign-off of fred_fast
================================================

The speed grade ``fred_fast`` runs clk_core at 0.800 ns from the frozen RTL
of ``fred``, in ``fred``'s outline, pins and pin order. Its layout was
rebuilt with the port reading of run fast-port-slack (flow files of commit
1522405) and given one whole sign-off, followed by the project's own checks
of the level. The sign-off passed, and so did every one of those checks. No
closure lever was needed, and the RTL was not touched.

1 Method
========

The sign-off started after the three-level run of the other levels had
ended, and the level's own checks ran beside its later part. Its command
was that of ``make signoff-run-fred_fast``:

.. code-block:: text

   signoff run signoff/fred_fast.toml -j 8 --record --out build/signoff-fast

It took 21 min 18 s and wrote 20 figures to ``runs/signoff.csv``. The
project's checks were run one by one with the make targets below, which
``make signoff`` runs after the level's sign-off.

.. code-block:: text

   make fast-routed-check       # floorplan check of the routed level against fred's floorplan
   make fast-scan-shift         # shift through every chain of build/fast/final/fred.v
   make fast-bench-4state       # four-state bench at the design file's 0.800 ns
   make fast-hold-report
   make handoff-fred_fast       # views, their check, and the abstract against fred's
   make fast-port-slack         # flow's port slack against this run's timing
   make fast-port-slack-fault   # the router's own reading, which must fail
   make fast-abstract-match-fault

2 Verdict
=========

The sign-off gave ``SIGNOFF PASS fred_fast: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record``. Every check of the level
passed, as listed below.

.. table:: Checks of the level after its sign-off

   ============================ ======= ===============================================
   Check                        Result  Reading
   ============================ ======= ===============================================
   Routed floorplan check       pass    0 faults, die, rows and 20 macros as in ``fred``
   Scan shift                   pass    16 chains, 888 to 889 flops, 42,734 bits compared
   Four-state bench             pass    both resets at 0.800 ns, 0 unknown control outputs
   Hold report                  made    3,402 hold cells
   Hand-off views and check     pass    0 faults, 20 slacks a corner within 2 ps of the
                                        flat sign-off at SS, TT and FF
   Abstract against ``fred``'s  pass    223.182 by 141.21 um, 1,207 pins, all equal
   Port slack, flow and         pass    36,015 paths, largest gap 0.4 ps
   sign-off
   ============================ ======= ===============================================

Both fault cases failed as they must: the router's own port reading by up
to 39.8 ps, and the abstract with one pin moved by 0.144 um or with a
height of 100 um.

3 Figures
=========

The figures of the run are listed below. The SLVT share, spare reach and
chains come from the routed floorplan check, the hold cells from the hold
report, the rest from the sign-off.

.. table:: fred_fast, run fast-signoff

   =================================== =============================================
   Figure                              Value
   =================================== =============================================
   Setup, func SS                      +6.0 ps
   Setup, func TT and FF               +64.5 ps, +92.2 ps
   Setup, scan SS                      +753.1 ps
   Hold, worst (func FF)               +12.2 ps
   Hold, func SS and TT                +30.2 ps, +18.9 ps
   Port-register skew, func, clk_core  9.8 ps at SS (limit 40 ps), 6.8 at TT, 8.7 at FF
   Port-register skew, func,           2.4 ps at SS (limit 83.4 ps)
   clk_fabric
   Port-register skew, scan, clk_core  18.1 ps at SS (limit 500 ps)
   Clock-pin slew at TT                41.8 ps (limit 60 ps)
   Clock skew, latency                 29.6 ps, 264 ps
   IR drop, VDD and VSS                0.96% (6.75 mV), 0.95% (6.65 mV), limit 2%
   Power at TT, workload at 0.8 ns     59.34 mW
   of it leakage                       2.739 mW
   of it clock tree                    6.704 mW
   of it macros                        36.27 mW
   SLVT share                          5.4% of 66,527 cells
   Hold cells (HB)                     3,402: scan 819, data 2,059, macro 154,
                                       logic 303, port 67
   Scan chains                         16, 888 to 889 flops, 14,210 in all
   Spare groups, farthest cell         84 groups, 18.20 um (limit 25 um)
   Cells from synthesis, placed        56,198, 66,527
   Cell area, macro area               10,672.5 um2, 5,617.9 um2
   Die                                 223.182 x 141.21 um (31,515.5 um2)
   Utilization, routed                 55.08%
   Wire length, vias                   579,225 um, 759,072
   Router violations, DRC              0, 0
   Bench                               3.861 quads per cycle, idle latency 7 cycles
   =================================== =============================================

The limiting setup path is still the credit input ``qout3_credit`` into
``g_dest[3].u_egress.credit_returned`` (+6.0 ps), with the other three
credit inputs at +7.9, +9.5 and +21.3 ps. The first path of the core is an
ingress ready flag (``g_src[1].u_ingress.ready_q``, +38.7 ps). The limiting
hold path is a scan hop between two spare flops,
``spare_c25_flop0`` to ``spare_c25_flop1`` (+12.2 ps at FF).

The figures of the first routed layout of run fast-first are close to
these: setup +5.7 ps and hold +12.3 ps at the sign-off's slack check, and
59.38 mW at TT. The rebuilt layout carries 120 more hold cells and a lower
SLVT share (5.4% against 8.3%).

4 Not covered
=============

* ``make signoff`` was not run as one target, and the four-level schedule
  of its two lanes has not been timed. The sign-off of ``fred_fast`` ran
  with its make command, and the level's checks ran one by one.
* The hand-off views were made while the sign-off was still running its
  later checks, from the timing facts that it had written at 256 s.
* Of ``fred``'s hand-off views only the abstract was made, for the
  comparison.
* The credit inputs keep 6.0 to 21.3 ps. A later change that takes their
  margin would meet the lever of run fast-first, section 7, first.
