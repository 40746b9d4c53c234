=========================================================================
Run signoff-151: clean-checkout sign-off with the stricter four-state run
=========================================================================

1 Run
=====

``make signoff`` was run from a fresh clone of commit c607a2e, with
``build/`` a new, empty link and the lock beside the checkout, on a machine
whose build cache was empty (no earlier build of any level was present).
Commit c607a2e changes only ``tb/tb.mk``: its ``bench-4state`` recipe now
also fails unless the log holds no ERROR line other than those naming an
unknown control output and its last line, apart from lines that begin with
"- ", is BENCH PASS. The recipe is the locked one (``signoff lock``: LOCK
PASS). The target builds the six layouts and signs them off in the two lanes
of run signoff-150. It took 7,610 s (``real 126m50.0s``); for its first 30
minutes it shared the machine with a CI run and two early sign-off runs
(section 4). Its log holds no failed make step and ends with exit 0.

.. code-block:: text

   SIGNOFF PASS fred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_rf64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 888 to 889 flops, 42734 bits compared      (fred, fred_fast)
   SCAN SHIFT PASS: 16 chains, 888 to 910 flops, 44022 bits compared      (fred_eco, fred_metal)
   SCAN SHIFT PASS: 16 chains, 890 to 891 flops, 42818 bits compared      (fred_rf64)
   SCAN SHIFT PASS: 16 chains, 887 to 888 flops, 42676 bits compared      (fred_tall)
   RETENTION PASS (5.5 s)
   36015 port paths compared, largest gap 0.4 ps, limit 2.0 ps            (fred_fast)
   36156 port paths compared, largest gap 0.6 ps, limit 2.0 ps            (fred_rf64)
   35984 port paths compared, largest gap 0.8 ps, limit 2.0 ps            (fred_tall)
   bump map: signoff/fred_rf64.toml matches the straps of build/rf64/layout/6_detail_place.def
   bump map: signoff/fred_tall.toml matches the straps of build/tall/layout/6_detail_place.def
   macro activity: 18 comparisons equal, build/activity/macro_activity.tsv and build/activity/macro_activity.rpt written

Every project check of the six levels passed, the same checks as in run
signoff-150, and both equivalence jobs (``fred_eco``, ``fred_metal``) ended
EQUIVALENT with exit 0. ``signoff run --record`` left ``runs/signoff.csv``
of the clone unchanged, so every level's recorded figures equal those of
run signoff-150.

2 Four-state runs
=================

Each level's four-state reset run is one of its own sign-off checks in
``make signoff``. Under the recipe of c607a2e all six passed, each log ending
with BENCH PASS:

.. code-block:: text

   four-state test=both_resets: exit 0, 0 unknown control outputs, 0 other errors

That line was printed once for each of ``fred``, ``fred_eco``,
``fred_fast`` (clk_core at 0.800 ns from its design file), ``fred_metal``,
``fred_rf64`` and ``fred_tall``. The six targets (``bench-4state``,
``eco-bench-4state``, ``metal-bench-4state``, ``fast-bench-4state``,
``tall-bench-4state``, ``rf64-bench-4state``) were also run one by one in
the working tree at c607a2e before this run, with the same line and exit 0
each.

The recipe was seen to fail on a bad input. A copy of the RTL in which the
register unit's ID_VALUE is 32'h4652_4545 instead of 32'h4652_4544 was run
through ``make bench-4state`` with ``TB_RTL`` naming the copy and a
separate ``TB_DIR``:

.. code-block:: text

   four-state test=both_resets: exit 0, 0 unknown control outputs, 18 other errors
   ERROR 1174.9 ns cycle 1320: background read of ID: 46524545
   ...
   four-state run ended BENCH FAIL
   make: *** [tb/tb.mk:74: bench-4state] Error 1

The same input, run through the recipe of fc921a8 (the commit before
c607a2e) in a worktree of that commit, printed the same first line, its log
ended with BENCH FAIL, and make returned 0.

3 Tables and final files
========================

After the sign-off, ``make tall-margin tall-row-crossings rf64-margin
rf64-picture pin-order-rf64`` added the inputs of the release tables to the
build, and ``make integration-tables release-notes RUN=signoff-150
RUN_COMMIT=0c47192`` was run on it in the clone. The README, the release
notes, the integration notes and ``doc/pin_order_rf64.rst`` came out
byte-identical to the committed files (``git status`` clean), so every
generated table of run signoff-150 is reproduced exactly by this build.
The committed documents keep naming run signoff-150.

The build of run signoff-150 is not on this machine, so the final files
were not compared by ``cmp``. Their SHA-256 sums are listed here for later
runs:

.. code-block:: text

   ef183fc4a39666cdf923aa1f3db8d0c33ec94b754c9d0692d3c552567f26f2ed  flow/final/fred.def
   d1b4317b5c6a11a59951c2c81e8df856fc01ae2e5c04c6c214b5ebab2f31a9c8  flow/final/fred.v
   6a6dd774d3912e2aa72238548ffbc6d27a87dfbe1d82e3128981c049881c06b4  eco/final/fred.def
   526283bd2a4b58af1319fe1b535cc5a711e73acedef161203a510c2f2a480dc1  eco/final/fred.v
   b3379305e60922a7ae578a54a85a30908198fe318166e0cedda739d93a533403  metal/final/fred.def
   f6ddccece81939af14b8bfa262b14de1e4be2dce648719737757363bfe323bae  metal/final/fred.v
   7e2865fb1d90478cf9bb0d435a56d893f511deb97c1385d5b679079b217b615e  fast/final/fred.def
   d45bdb12c23c91c53dc8cec2390250997f4795c5edbeeff1744893c7849ca3e1  fast/final/fred.v
   51778b1dd45dce78239925914e1e3314ac2eee632836c5d844bb41e2e3c64837  tall/final/fred.def
   0967c355e320fa95bcb4638fbf51a4e00825a7e946bb5559468b43cc9e9439d3  tall/final/fred.v
   638a9ccc8da6e65472654246ea8a8989145654ac42ca8aa377909c0e3bce9126  rf64/final/fred.def
   b756925253fb9e06fc6167066abe4a247789f1893a1ab7497379cca4b04f97e8  rf64/final/fred.v

4 Pending rows and CI
=====================

Both ``tool:`` rows of ``signoff/pending`` were tried again with signoff
1.6d in a separate clone of 21f55d9, by ``make early-eco`` and ``make
early-metal`` with the list emptied. Each failed as before:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 80 s
           fail paths: 2 of 11 exceptions match no path in any mode: set_false_path at constraints/func.sdc:115, set_false_path at constraints/func.sdc:116

``.ci/run`` passed all 14 steps from a fresh clone of e4076ec in 1,183 s
(``real 19m42.7s``), while this run shared the machine.

5 Not run
=========

No sign-off run was made at the commits after c607a2e. They change only
documents, run records and the reasons of the pending rows, none of which
enters a layout stage or a sign-off verdict.
