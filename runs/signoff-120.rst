================================================================
Run signoff-120: clean-checkout sign-off of release 1.2, three levels
================================================================

1 Run
=====

``make signoff`` was run from a fresh clone of commit 19395a7, with
``build/`` a new, empty link and the lock beside the checkout. The target
builds ``fred`` with its spare cells, ``fred_eco`` on it and ``fred_metal`` on
``fred_eco``, signs off ``fred`` and ``fred_eco`` side by side and then
``fred_metal``, and runs the project's own checks of each level after its
sign-off. The whole target took 4,011 s (``real 66m51.1s``).

.. code-block:: text

   SIGNOFF PASS fred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 888 to 889 flops, 42734 bits compared
   SCAN SHIFT PASS: 16 chains, 888 to 910 flops, 44022 bits compared
   four-state test=both_resets: exit 0, 0 unknown control outputs, 0 other errors
   RETENTION PASS (6.9 s)
   view at SS in the top: 20 slacks within 2.0 ps of the flat sign-off
   view at TT in the top: 20 slacks within 2.0 ps of the flat sign-off
   view at FF in the top: 20 slacks within 2.0 ps of the flat sign-off

The second scan-shift line appears for ``fred_eco`` and ``fred_metal``, the
four-state line and the three view lines once for each level. The routed
floorplan check reported 0 faults at each level (84 groups, farthest cell
20.47 um, 8 spares used at ``fred_metal``), the ECO netlist of ``fred_eco``
was proved equal to the patched RTL, the random-start reset runs of both
patched levels passed, and the hand-off check reported 0 faults at each
level. ``fred_metal``'s frozen check held base layers, pins, pin order,
outline, clock tree and the layers M8, M9, V7 and V8 to the final
``fred_eco`` DEF, and its equiv and rtl checks passed as full proofs.

2 Figures
=========

The sign-off's figures of the three levels are listed below. Power is at TT
with the workload's activity.

.. table:: Figures of run signoff-120

   =========================== ============ ============ ============
   Figure                      fred         fred_eco     fred_metal
   =========================== ============ ============ ============
   Setup, func SS              +69.3 ps     +57.3 ps     +57.3 ps
   Hold, worst                 +10.1 ps     +10.1 ps     +10.1 ps
   Port-register skew, func    17.1 ps      16.9 ps      16.9 ps
   Clock-pin slew at TT        43.0 ps      50.0 ps      50.1 ps
   Cell area                   10,718 um2   10,778 um2   10,778 um2
   Power at TT                 53.89 mW     54.14 mW     54.14 mW
   of it leakage               2.738 mW     2.739 mW     2.739 mW
   of it clock tree            6.24 mW      6.30 mW      6.30 mW
   Wire length                 581,432 um   587,248 um   587,533 um
   Cells placed                67,647       68,148       68,148
   Static IR drop              1.03%        1.03%        1.03%
   Cells added, moved                       501, 0       0, 0
   Nets routed again                        810          19
   =========================== ============ ============ ============

The release 1.1 power split (leakage 2.737 and 2.739 mW, clock tree 6.06
and 6.10 mW) was read by ``signoff run ... --only power`` on layouts rebuilt
from the release 1.1 scripts, which gave the same total power as run
signoff-110 (53.395 and 53.619 mW). The spares cost 1,176 cells and
149.4 um2 (1.4% of the cell area, as the floorplan check counts them; the
spares stage's own report gives 142.1 um2 because it counts only cells of
type CORE and so leaves the tie pair of each group out), under 0.01 mW of leakage, and about
0.18 mW of clock power for their 168 flops. The hold cells of ``fred`` rose
from 3,481 to 3,533 (``make hold-report``). None of them sits on a spare
flop's D pin, and 41 serve the scan inputs of spare flops. ``signoff run --record`` wrote ``runs/signoff.csv``.
