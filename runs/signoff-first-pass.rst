=========================================
Run signoff-first-pass: fred signed off
=========================================

1 Run
=====

``make signoff`` was run in the working tree at commit 4a168db, after the
crossing, slew, grid and macro power fixes that followed run B of the first
sign-off, and with the outline frozen. The flow was redone from the
floorplan, because the frozen outline changed its inputs, and then the whole
sign-off ran in both modes with the project's own checks.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  crossings    9 of 9 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS fred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed floorplan check reported 0 faults, the scan shift check passed on
the final netlist in 11 s, and the four-state reset run showed no unknown
control output.

2 Figures
=========

The main figures of this run are listed below, with those of run B.

.. table:: Run B and this run

   ============================== ============= =============
   Figure                         Run B         This run
   ============================== ============= =============
   setup slack, func SS (ps)      +41.5         +38.2
   hold slack, worst (ps)         +2.7          +3.5
   skew at port registers (ps)    29.8          29.5
   clock pin slew, TT (ps)        48.6          49.8
   clk_core latency, SS (ps)      253           253
   utilization                    56.2%         56.2%
   power, TT (mW)                 176.1         55.2
   IR drop, worst rail            3.44%         1.01%
   verdict                        FAIL          PASS
   ============================== ============= =============

Power and IR drop count each macro at the specification's 1.5 mW and rest on
a typical-only macro view, so they are estimates. The record of this run is
runs/signoff.csv. The late change (level fred_eco) was not built or run.
