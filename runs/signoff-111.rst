=====================================================================
Run signoff-111: clean-checkout sign-off of release 1.1 at its commit
=====================================================================

1 Run
=====

Run signoff-110 was made at commit 36821a4. The commits after it up to
ae9ba22 change only the README, the run records and table, the sign-off
record, the layout pictures and the integration notes, none of which is an
input of a build stage. To show the release at the commit that carries its
documents, ``make signoff`` was run again from a fresh clone of commit
ae9ba22, with ``build/`` a new, empty link and the lock beside the
checkout. The whole target took 2,401 s (``real 40m0.9s``).

.. code-block:: text

   SIGNOFF PASS fred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 877 to 878 flops, 42198 bits compared
   SCAN SHIFT PASS: 16 chains, 877 to 897 flops, 43358 bits compared
   four-state test=both_resets: exit 0, 0 unknown control outputs, 0 other errors
   RETENTION PASS (5.4 s)
   view at SS in the top: 20 slacks within 2.0 ps of the flat sign-off
   view at TT in the top: 20 slacks within 2.0 ps of the flat sign-off
   view at FF in the top: 20 slacks within 2.0 ps of the flat sign-off

The lines above are from the run's log; the four-state line and the three
view lines appear once for each level. The ECO netlist was proved
equivalent to the patched RTL (exit 0), the nine random-start reset runs of
``fred_eco`` passed, and the hand-off check reported 0 faults at both
levels.

2 Figures
=========

Every figure of both sign-off reports equals that of run signoff-110 to the
digits the report gives: setup +63.855/+62.389 ps, hold +12.317/+11.092 ps,
cell area 10,582.03/10,642.19 um2, power at TT 53.395/53.619 mW, wire length
576,315/581,923 um, placed cells 66,106/66,607, clock-pin slew at TT
44.81/48.81 ps and IR drop 0.894% (``fred``/``fred_eco``). ``signoff run
--record`` wrote ``runs/signoff.csv`` with the same content as the
committed file. The flow and the sign-off ran at a fixed thread count, so
the run repeats.
