=========================================================
Run signoff-101: clean-checkout sign-off of release 1.0.1
=========================================================

1 Run
=====

``make signoff`` was run from a fresh clone of commit 4990759, with
``build/`` a new, empty link and the lock beside the checkout. It rebuilt
``fred`` from synthesis to GDS, built ``fred_eco`` on the routed ``fred``
database, and ran the sign-off of both levels side by side
(``signoff run ... --record``), then the project's own checks of each level,
the random-start reset runs of ``fred_eco`` among them, and the hand-off
views of both. The whole target took 2,584 s in this run. Both levels were
signed off, and every project check passed but the hand-off check of both
levels:

.. code-block:: text

   SIGNOFF PASS fred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   corners    not shorter at ff: {qin0_data[94]} clk_core hold_rising late rise_constraint 79.4..104.9 ps at ff, 70.0..124.5 at ss
   corners    not shorter at ff: {qin3_data[35]} clk_core hold_rising late rise_constraint 80.3..105.6 ps at ff, 78.7..132.9 at ss
   hand-off check: 2 faults, first: corners    not shorter at ff: ...

The timing views of this commit read the SPEF before the constraints, so
that each corner's view counts its port budgets from the reference register
chosen on that corner's wires, as the sign-off does. The hold arcs of two
quad ingress inputs then start higher at FF than at SS, which the hand-off
check refuses. With the views reading the constraints before the SPEF, as in release 1.0, the check gave the same two faults with the same figures on this layout, so they follow the rebuilt layout and not the reading order. The cause was not found, and the item is open.

A first run of the same kind at commit 97d93c6 (run signoff-101a) gave
SIGNOFF PASS at both levels with the same figures, and failed the hand-off of
the SPEF at both levels. The two files differed only in the header's date,
which OpenROAD's extraction writes, and the extraction script now leaves that
line empty (commit 4990759).

2 Figures
=========

The figures of both levels are listed below against run signoff-release
(release 1.0), all from the sign-off's report unless the row says otherwise.

.. table:: Release 1.0.1 against release 1.0

   ================================ ================ ================ ================ ================
   Figure                           fred 1.0         fred 1.0.1       fred_eco 1.0     fred_eco 1.0.1
   ================================ ================ ================ ================ ================
   Setup, func SS                   +37.9 ps         +52.8 ps         +37.9 ps         +26.7 ps
   Hold, worst                      +11.8 ps         +12.2 ps         +11.8 ps         +9.0 ps
   Port-register skew, func SS      24.5 ps          24.6 ps          26.3 ps          27.1 ps
   Port-register skew, scan SS      29.5 ps          28.3 ps          29.6 ps          27.4 ps
   Clock-pin slew at TT             49.8 ps          49.4 ps          57.5 ps          54.4 ps
   Static IR drop                   1.01%            1.01%            1.01%            1.01%
   Power at TT                      55.2 mW          55.2 mW          55.5 mW          55.5 mW
   Cells placed                     74,516           74,820           75,022           75,352
   Cell area                                         11,131 um2                        11,193 um2
   Wire length                                       1.098 m                           1.105 m
   Hold cells (HB, hold-report)     8,678            8,701
   ECO cells added (patch, repair)                                    506 (463, 43)    532 (463, 69)
   Frozen cells kept in place                                         100.00%          100.00% of 82,077
   ================================ ================ ================ ================ ================

The layouts moved because the flow now times from the sign-off's own
extraction and reads its port budgets on those wires (run flow-port-slack).
The detailed route stage's hold repair and the ECO's repair rounds therefore
worked on other delays, and global route's repair on other port budgets.
``fred`` gained 14.9 ps of setup. In ``fred_eco`` the worst path is now the
throttle's ``allow_q`` into the egress data registers of qout1 (+26.7 ps),
which the ECO repair judged with its 10 ps margin on the flow's timer. The
repair added 62 hold cells and 7 for slew. Nine nets fed by input port
buffers lay under new cells and were routed again (seven in release 1.0),
and 24 plain clk_core leaves took new flops. Every frozen cell kept its
place and size.

3 Project checks
================

Both levels passed the routed floorplan check, the scan shift through all
16 chains (877 to 878 flops in ``fred``, 877 to 904 in ``fred_eco``) and the
four-state reset run. ``fred_eco`` also passed the equivalence of its ECO
netlist with the patched RTL, the random-start reset runs (nine of nine) and
the retention check (82,077 of 82,077 frozen cells kept). The hand-off check
of both levels failed as given in section 1.

4 Not run
=========

Timing across a hierarchy does not apply to the flat block. The IR and power
figures rest on the specification's 1.5 mW per macro, as in release 1.0.
