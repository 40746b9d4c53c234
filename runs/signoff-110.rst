=======================================================
Run signoff-110: clean-checkout sign-off of release 1.1
=======================================================

1 Run
=====

``make signoff`` was run from a fresh clone of commit 36821a4, with
``build/`` a new, empty link and the lock beside the checkout. It rebuilt
``fred`` from synthesis to GDS with the scan chains stitched again along the
clock tree and a tree skew limit of 20 ps (run scan-order), built
``fred_eco`` on that routed database, and ran the sign-off of both levels
(``signoff run ... --record``), the project's own checks of each level and
the hand-off views of both. The whole target took 2,331 s. Both levels were
signed off, and every project check passed.

.. code-block:: text

   SIGNOFF PASS fred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 877 to 878 flops, 42198 bits compared
   SCAN SHIFT PASS: 16 chains, 877 to 897 flops, 43358 bits compared
   RETENTION PASS (3.6 s)
   view at FF in the top: 20 slacks within 2.0 ps of the flat sign-off

A whole ``make signoff`` in a working tree (run signoff-110a), with the
ECO's earlier choice of the nearest leaf (section 3), gave the same ``fred``
figures to the last digit.

2 Before and after
==================

Release 1.0.2 (run signoff-102) is the before of every figure. All figures
are the sign-off's own, power at TT with the activity of the workload run,
except the hold cells (``make hold-report``) and the chains (scan shift).

.. table:: Release 1.1 against release 1.0.2

   ================================ ============ ============ ============ ============
   Figure                           fred 1.0.2   fred 1.1     eco 1.0.2    eco 1.1
   ================================ ============ ============ ============ ============
   Cell area                        11,131 um2   10,582 um2   11,193 um2   10,642 um2
   Power at TT, workload            55.21 mW     53.40 mW     55.50 mW     53.62 mW
   of it clock tree                 5.47 mW      6.06 mW      5.52 mW      6.10 mW
   Hold cells (HB)                  8,701        3,481        8,763        3,519
   Setup, func SS                   +52.8 ps     +63.9 ps     +26.7 ps     +62.4 ps
   Hold, SS and FF, both modes      +12.2 ps     +12.3 ps     +9.0 ps      +11.1 ps
   Port-register skew, func SS      24.6 ps      10.3 ps      27.1 ps      10.2 ps
   Port-register skew, scan SS      28.3 ps      14.3 ps      27.4 ps      14.1 ps
   Clock-pin slew at TT             49.4 ps      44.8 ps      54.4 ps      48.8 ps
   Clock latency (sign-off figure)  252.7 ps     280.1 ps     253.9 ps     280.1 ps
   Wire length                      1.098 m      0.576 m      1.105 m      0.582 m
   Cells placed                     74,820       66,106       75,352       66,607
   Scan chains, flops               877 to 878   877 to 878   877 to 904   877 to 897
   Static IR drop                   1.01%        0.89%        1.01%        0.89%
   ================================ ============ ============ ============ ============

The hold cells of each level are listed by the pin they serve below.

.. table:: Hold cells by load

   ============ ============ ============ ============ ============
   Load         fred 1.0.2   fred 1.1     eco 1.0.2    eco 1.1
   ============ ============ ============ ============ ============
   scan input   6,140        753          6,168        791
   data input   1,965        2,508        1,998        2,508
   macro input  161          0            161          0
   logic        339          220          340          220
   port         96           0            96           0
   ============ ============ ============ ============ ============

The scan hops of ``fred`` by the level at which their two clock paths part
are listed below.

.. table:: Scan hops of fred

   ================== ============ ============
   Paths part         1.0.2        1.1
   ================== ============ ============
   on the same leaf   944          12,989
   1 or 2 levels up   1,611        915
   3 or 4 levels up   6,531        115
   5 or more up       4,940        7
   ================== ============ ============

Area and power fell at both levels. Most of the gain is the scan stitch's
own sort, which ordered the flops by x where it meant y, so that every chain
ran the height of the core and the scan nets held 463 mm of wire (run
scan-order). The order along the tree then removed 5,387 hold cells on scan
inputs, and the 20 ps skew limit roughly halved the port-register skew for
about 600 more clock buffers, which is why the tree's share of the power
rose by 0.6 mW while the total fell by 1.8 mW.

3 ECO on the new database
=========================

The ECO scripts met two faults on the new database, and both were mended in
the scripts (commits d4718fb and 661079f).

* The router left three shorts after its rounds, one of them between a held
  clock net (``clknet_0__015355_``) and a new THROTTLE flop placed under its
  M2 wire, and the route stage stopped, since it never let a clock net go.
  The legalizer does not see wires, so a new cell can land under any held
  net. A held clock net under a new cell is now routed again like a port net,
  with at most two such clock nets before the stage stops. One clock net was
  let go in this run, and the clock checks passed on it.
* With the new flops on the nearest plain leaf, the clock-pin slew at TT
  reached 55.8 ps at ``clknet_leaf_119_clk_core``, a BUFx4 leaf with 26
  frozen sinks and four new flops 15 um away, over the 55 ps target of this
  release. Four new flops raised a leaf's TT slew by up to 11.2 ps. A leaf
  now takes new flops only if its SS clock-pin slew on the frozen wires is at
  most 52 ps (about 38 ps at TT). Six of 162 plain leaves were excluded, and
  the slew became 48.8 ps.

.. table:: Leaf choice of the ECO

   ============================= ============== ==============
   Figure                        nearest leaf   slew limit
   ============================= ============== ==============
   Clock-pin slew at TT          55.8 ps        48.8 ps
   Setup, func SS                +64.0 ps       +62.4 ps
   Hold, worst                   +10.4 ps       +11.1 ps
   ============================= ============== ==============

The nearest-leaf figures come from run signoff-110a, the others from this
run. The ECO added 463 cells from the netlist patch and 38 in repair, and
all 73,363 frozen cells kept their place.

4 Not run
=========

``make mutant-proofs``, ``make eco-bench-reset-faults`` and ``make
handoff-fault`` are not part of ``make signoff`` and were not run again on
this release. The equivalence check of CI proves the netlist stitched before
the tree; the netlists of the routed layouts, with the chains along the
tree, are proved by the sign-off's own equivalence check. The chain order
enters neither proof, and the scan shift through every chain of both
layouts covers it. The IR and power figures rest on the specification's 1.5 mW per macro
and remain estimates.
