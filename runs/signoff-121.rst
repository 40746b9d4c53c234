=====================================================================
Run signoff-121: clean-checkout sign-off of release 1.2 at its commit
=====================================================================

Run signoff-120 was made at commit 19395a7. The commits after it up to
393ad7c change the README, the run records and table, the sign-off record,
the layout pictures, the integration notes with the spare map, and two make
targets that the sign-off does not run (the prerequisites of ``spare-map``
and the list of ``metal-checks``). To show the release at the commit that
carries its documents, ``make signoff`` was run again from a fresh clone of
commit 393ad7c, with ``build/`` a new, empty link and the lock beside the
checkout. The whole target took 3,915 s (``real 65m14.5s``).

.. code-block:: text

   SIGNOFF PASS fred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 888 to 889 flops, 42734 bits compared
   SCAN SHIFT PASS: 16 chains, 888 to 910 flops, 44022 bits compared
   RETENTION PASS (5.9 s)

Every project check of the three levels passed as in run signoff-120, the
hand-off check with 0 faults at each level. Every figure of the three
sign-off reports equals that of run signoff-120 but the simulator's run time
(``rtl_simulation_s``), and ``signoff run --record`` wrote
``runs/signoff.csv`` with the same content as the committed file. The flow
and the sign-off ran at a fixed thread count, so the run repeats.

The hold cells of both levels by the pin that they serve are listed below,
as ``make hold-report`` counted them on the routed layouts of release 1.2
and the README of that release gave them. Run release-121-causes counted
the same figures of ``fred`` on the build of this run. The release notes
read this table, because the build of release 1.2 is no longer kept.

.. table:: Hold cells by load, release 1.2

   ======== ======== ========
   Load     fred     fred_eco
   ======== ======== ========
   scan     805      838
   data     2,045    2,045
   macro    292      297
   logic    391      391
   total    3,533    3,571
   ======== ======== ========
