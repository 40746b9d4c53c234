=================================================================
Run signoff-140: clean-checkout sign-off of release 1.4
=================================================================

1 Run
=====

``make signoff`` was run from a fresh clone of commit 71d6dd9, with
``build/`` a new, empty link and the lock beside the checkout. The target
builds the five layouts first and then signs them off in two lanes,
``fred`` then ``fred_fast``, and ``fred_eco`` then ``fred_metal`` then
``fred_tall``, with at most two sign-off runs at once. It took 6,297 s
(``real 104m57.5s``) and its log holds no failed make step.

.. code-block:: text

   SIGNOFF PASS fred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 888 to 889 flops, 42734 bits compared      (fred, fred_fast)
   SCAN SHIFT PASS: 16 chains, 888 to 910 flops, 44022 bits compared      (fred_eco, fred_metal)
   SCAN SHIFT PASS: 16 chains, 887 to 888 flops, 42676 bits compared      (fred_tall)
   RETENTION PASS (4.7 s)
   35984 port paths compared, largest gap 0.8 ps, limit 2.0 ps            (fred_tall)
   36015 port paths compared, largest gap 0.4 ps, limit 2.0 ps            (fred_fast)
   bump map: signoff/fred_tall.toml matches the straps of build/tall/layout/6_detail_place.def

Every project check of the five levels passed: the routed floorplan and
spare checks (0 faults), scan shift, the four-state runs, the random-start
reset runs of the patched levels, the retention check, the equivalence jobs
of ``fred_eco`` and ``fred_metal`` (both EQUIVALENT, exit 0), the hold
reports, the hand-off views and their check (0 faults, 20 slacks a corner
within 2 ps of the flat sign-off at each level), the abstract of
``fred_fast`` against ``fred``'s, the port slack of ``fred_fast`` and
``fred_tall`` against the sign-off, and the bump map of ``fred_tall``.
``signoff run --record`` renewed ``runs/signoff.csv``, which now holds the
figures of ``fred_tall`` too.

The final DEFs and netlists of ``fred``, ``fred_eco``, ``fred_metal`` and
``fred_fast`` are byte-identical to those of run signoff-130, compared by
``cmp``. The final DEF and netlist of ``fred_tall`` are byte-identical to
those of the second layout of run tall-signoff.

2 fred_tall
===========

``fred_tall`` was laid out from the frozen RTL at the clocks of ``fred`` in
its own outline, floorplan, pins and bump map, and signed off with setup
+68.6 ps at SS, hold +12.3 ps, 2,958 hold cells, 3.1% SLVT cells, a
port-register skew of 11.6 ps and an IR drop of 0.96%. Its figures against
``fred``'s are generated into the release notes, section 2, and the
integration notes, section 11. After the sign-off, ``make tall-margin
tall-row-crossings tall-picture pin-order-tall`` added the inputs of those
tables and the level's picture and pin-order table to the build, and ``make
integration-tables`` and ``make release-notes`` were run on it with
``RUN=signoff-140 RUN_COMMIT=71d6dd9``.

3 Not run
=========

No second run was made at the commit that carries the documents. The
commits after 71d6dd9 change only documents, run records, the sign-off
record and the reasons of the two pending rows, none of which enters a
layout stage or the sign-off's verdict on a level. CI was run at 71d6dd9
(11 steps passed in 760 s) and again at the landed commit.
