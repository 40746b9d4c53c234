=================================================================
Run signoff-150: clean-checkout sign-off of release 1.5
=================================================================

1 Run
=====

``make signoff`` was run from a fresh clone of commit 0c47192, with
``build/`` a new, empty link and the lock beside the checkout. The target
builds the six layouts first and then signs them off in two lanes,
``fred`` then ``fred_fast`` then ``fred_rf64``, and ``fred_eco`` then
``fred_metal`` then ``fred_tall``, with at most two sign-off runs at once.
It took 5,860 s (``real 97m39.5s``) and its log holds no failed make step.

.. code-block:: text

   SIGNOFF PASS fred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_rf64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 888 to 889 flops, 42734 bits compared      (fred, fred_fast)
   SCAN SHIFT PASS: 16 chains, 888 to 910 flops, 44022 bits compared      (fred_eco, fred_metal)
   SCAN SHIFT PASS: 16 chains, 887 to 888 flops, 42676 bits compared      (fred_tall)
   SCAN SHIFT PASS: 16 chains, 890 to 891 flops, 42818 bits compared      (fred_rf64)
   RETENTION PASS (4.7 s)
   36015 port paths compared, largest gap 0.4 ps, limit 2.0 ps            (fred_fast)
   35984 port paths compared, largest gap 0.8 ps, limit 2.0 ps            (fred_tall)
   36156 port paths compared, largest gap 0.6 ps, limit 2.0 ps            (fred_rf64)
   bump map: signoff/fred_tall.toml matches the straps of build/tall/layout/6_detail_place.def
   bump map: signoff/fred_rf64.toml matches the straps of build/rf64/layout/6_detail_place.def
   macro activity: 18 comparisons equal, build/activity/macro_activity.tsv and build/activity/macro_activity.rpt written

Every project check of the six levels passed: the routed floorplan and
spare checks (0 faults), scan shift, the four-state runs, the random-start
reset runs of the patched levels, the retention check, the equivalence jobs
of ``fred_eco`` and ``fred_metal`` (both EQUIVALENT, exit 0), the hold
reports, the hand-off views and their check (0 faults, 20 slacks a corner
within 2 ps of the flat sign-off at each of the six levels), the abstract of
``fred_fast`` against ``fred``'s, the port slack of ``fred_fast``,
``fred_tall`` and ``fred_rf64`` against the sign-off, the bump maps of
``fred_tall`` and ``fred_rf64``, and the macro enables of ``fred`` and
``fred_rf64`` on the workload. ``fred_rf64``'s goals check counted its
three goals, the die area among them. ``signoff run --record`` wrote the
same figures to ``runs/signoff.csv`` as the committed file holds.

The final DEFs and netlists of ``fred``, ``fred_eco``, ``fred_metal``,
``fred_fast`` and ``fred_tall`` are byte-identical to those of run
signoff-140, compared by ``cmp``. The final DEF and netlist of
``fred_rf64`` are byte-identical to those of the second layout of run
record rf64-port-slack.

2 fred_rf64
===========

``fred_rf64`` signed off with setup +48.5 ps at SS (a staging macro's read
data into the head compare of destination 0), hold +12.2 ps (a spare scan
hop), 2,982 hold cells, 4.2% SLVT cells, a port-register skew of 10.7 ps,
a clock-pin slew of 44.4 ps at TT and an IR drop of 1.29% on VDD and 1.18%
on VSS. Its figures differ from those of the first layout (run record
rf64-first-signoff) because the level now reads the port paths as the
sign-off does and was built again from the clock tree:

.. table:: First layout and release layout of fred_rf64

   ============================== ============ ============
   Figure                         First        Release
   ============================== ============ ============
   setup, func SS                 +30.7 ps     +48.5 ps
   hold, every scene              +12.2 ps     +12.2 ps
   hold cells                     2,770        2,982
   of them on ports               6            60
   cells, routed                  71,767       71,482
   SLVT share                     4.4%         4.2%
   port-register skew, func SS    10.4 ps      10.7 ps
   clock-pin slew at TT           43.8 ps      44.4 ps
   power at TT                    82.17 mW     82.03 mW
   IR drop, VDD                   1.29%        1.29%
   IR drop, VSS                   1.17%        1.18%
   wire length                    683,177 um   684,173 um
   port paths, largest gap        47.7 ps      0.6 ps
   ============================== ============ ============

After the sign-off, ``make tall-margin tall-row-crossings rf64-margin
rf64-picture pin-order-rf64`` added the inputs of the release tables, the
level's picture and its pin-order table to the build, and ``make
integration-tables`` and ``make release-notes`` were run on it with
``RUN=signoff-150 RUN_COMMIT=0c47192``. Its figures against ``fred``'s are
in the release notes, section 1, and the integration notes, section 12.

3 Pending rows
==============

Both ``tool:`` rows of ``signoff/pending`` were tried again with signoff
1.6d in a separate clone of 0c47192, by ``make early-eco early-metal``
with the list emptied. Each early run failed as before:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 51 s
           fail paths: 2 of 11 exceptions match no path in any mode: set_false_path at constraints/func.sdc:115, set_false_path at constraints/func.sdc:116

The reasons of both rows now name this try.

4 Not run
=========

No second run was made at the commit that carries the documents. The
commits after 0c47192 change only documents, run records, the pending rows'
reasons and generated tables, none of which enters a layout stage or the
sign-off's verdict on a level.
