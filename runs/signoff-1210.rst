=====================================================================
Run signoff-1210: clean-checkout sign-off of release 1.2.1
=====================================================================

1 Runs
======

``make signoff`` was run from a fresh clone of commit 97c5cb4, with
``build/`` a new, empty link and the lock beside the checkout. The whole
target took 3,803 s (``real 63m22.7s``).

.. code-block:: text

   SIGNOFF PASS fred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 888 to 889 flops, 42734 bits compared
   SCAN SHIFT PASS: 16 chains, 888 to 910 flops, 44022 bits compared
   SCAN SHIFT PASS: 16 chains, 888 to 910 flops, 44022 bits compared
   RETENTION PASS (3.8 s)

The project's checks of the three levels passed: the routed floorplan and
spare checks (0 faults, farthest cell 20.47 um), scan shift, the four-state
runs, the random-start reset runs of both patched levels, the retention
check, the equivalence jobs of ``fred_eco`` and ``fred_metal`` (the latter
with the edit's register pair) and the hand-off check of each level (0
faults). The hold reports of ``fred_eco`` and ``fred_metal`` stopped, because
their make targets did not pass the extracted wires that the hold report now
reads. Commit f333b7c adds them, and both reports were then written from this
run's build (``make eco-hold-report metal-hold-report``): 3,412 hold cells
each. ``signoff run --record`` renewed ``runs/signoff.csv``.

An earlier clean-checkout run at commit 5bdea2d gave SIGNOFF PASS for
``fred`` and ``fred_eco`` with the same figures, and then stopped in the metal
edit: on the rebuilt ``fred_eco`` layout, repair had replaced the enable NAND
of counter 24 by an AND and an inverter, and the edit script found no keep
term there. Commit 97c5cb4 lets the script accept that form, checked by its
path to the clock gate's enable. The edit chose the same eight spares as in
release 1.2.

2 Figures
=========

The figures of the three levels were generated from this run into the
integration notes of release 1.2.1, and those of ``fred`` and ``fred_eco``
stand against release 1.2 in the release notes, section 5. The worst setup
path of every level is the increment of ``u_regs.g_counter[8]``, bit 0 to bit
31 (+37.2 ps at SS in mode func), where release 1.2 had +69.3 ps on ``fred``.
Run release-121-causes saw the same counters move from +59.0 to +25.6 ps at
global route between two placements that differ only in the macro buffers'
lead, so the loss is taken as the counters' known sensitivity to placement and
not as a cost of the clock change. The clock change itself gave what it was
made for:

.. code-block:: text

   figure (fred)                    release 1.2   this run
   port-register skew, func SS      17.1 ps       8.6 ps
   static IR drop, worst rail       1.03%         0.96%
   hold cells, macro inputs         292           106
   hold cells, total                3,533         3,386
   worst hold                       +10.1 ps      +12.2 ps

The metal change on the rebuilt ``fred_eco`` kept every wire of its nets
(``eco_keep.rpt``), left 13 dead ends on the two cut nets and no other route
violation, and the frozen check held M4 to M9 and V3 to V8 with 0 changes.

3 Not run
=========

No second clean-checkout run was made at the commit that carries the
documents. The commits after 97c5cb4 change the hold report targets of the
two patched levels, the documents, the run records and the generator of the
integration notes' tables, none of which enters a layout stage or the
sign-off's inputs.
