=========================================================
Run signoff-102: clean-checkout sign-off of release 1.0.2
=========================================================

1 Run
=====

``make signoff`` was run from a fresh clone of commit b029a03, with
``build/`` a new, empty link and the lock beside the checkout. It rebuilt
``fred`` from synthesis to GDS, built ``fred_eco`` on the routed ``fred``
database, ran the sign-off of both levels side by side (``signoff run ...
--record``), and then the project's own checks of each level and the
hand-off views of both. The whole target took 2,559 s. Both levels were
signed off, and every project check passed.

.. code-block:: text

   SIGNOFF PASS fred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   view at SS in the top: 20 slacks within 2.0 ps of the flat sign-off
   view at TT in the top: 20 slacks within 2.0 ps of the flat sign-off
   view at FF in the top: 20 slacks within 2.0 ps of the flat sign-off
   RETENTION PASS (4.9 s)

An earlier run of the same kind at commit b1945a2 stopped when the disk
filled up during the ECO synthesis, and was not judged.

2 Figures
=========

The layouts are those of release 1.0.1, since no layout script changed.
Every figure of the sign-off's report equals that of run signoff-101, as
listed below, and ``runs/signoff.csv`` came out unchanged.

.. table:: Release 1.0.2 against release 1.0.1

   ================================ ================ ================ ================ ================
   Figure                           fred 1.0.1       fred 1.0.2       fred_eco 1.0.1   fred_eco 1.0.2
   ================================ ================ ================ ================ ================
   Setup, func SS                   +52.8 ps         +52.8 ps         +26.7 ps         +26.7 ps
   Hold, worst                      +12.2 ps         +12.2 ps         +9.0 ps          +9.0 ps
   Port-register skew, func SS      24.6 ps          24.6 ps          27.1 ps          27.1 ps
   Port-register skew, scan SS      28.3 ps          28.3 ps          27.4 ps          27.4 ps
   Clock-pin slew at TT             49.4 ps          49.4 ps          54.4 ps          54.4 ps
   Static IR drop                   1.01%            1.01%            1.01%            1.01%
   Power at TT                      55.2 mW          55.2 mW          55.5 mW          55.5 mW
   Cell area                        11,131 um2       11,131 um2       11,193 um2       11,193 um2
   Wire length                      1.098 m          1.098 m          1.105 m          1.105 m
   Frozen cells kept in place                                         100.00%          100.00% of 82,077
   ================================ ================ ================ ================ ================

3 Project checks
================

Both levels passed the routed floorplan check, the scan shift through all
16 chains (877 to 878 flops in ``fred``, 877 to 904 in ``fred_eco``), the
four-state reset run and the hand-off check, now with the views timed in a
small top (run handoff-hold-arcs). ``fred_eco`` also passed the
equivalence of its ECO netlist with the patched RTL, the nine random-start
reset runs and the retention check.

4 Not run
=========

``make mutant-proofs``, ``make eco-bench-reset-faults`` and ``make
handoff-fault`` are not part of ``make signoff``. Their runs are those of
Run formal-mutants, Run bench-reset-faults and Run handoff-hold-arcs.
Timing across a hierarchy does not apply to the flat block. The IR and power
figures rest on the specification's 1.5 mW per macro, as in release 1.0.
