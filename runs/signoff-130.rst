=================================================================
Run signoff-130: clean-checkout sign-off of release 1.3
=================================================================

1 Run
=====

``make signoff`` was run from a fresh clone of commit a85191c, with
``build/`` a new, empty link and the lock beside the checkout. The target
builds the four layouts first and then signs them off in two lanes, ``fred``
then ``fred_fast`` and ``fred_eco`` then ``fred_metal``, with at most two
sign-off runs at once. It took 5,011 s (``real 83m31.3s``) and ended with
exit 0.

.. code-block:: text

   SIGNOFF PASS fred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fred_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 888 to 889 flops, 42734 bits compared      (fred)
   SCAN SHIFT PASS: 16 chains, 888 to 910 flops, 44022 bits compared      (fred_eco)
   SCAN SHIFT PASS: 16 chains, 888 to 889 flops, 42734 bits compared      (fred_fast)
   SCAN SHIFT PASS: 16 chains, 888 to 910 flops, 44022 bits compared      (fred_metal)
   RETENTION PASS (5.6 s)

Every project check of the four levels passed: the routed floorplan and
spare checks (0 faults), scan shift, the four-state runs (``fred_fast`` at
0.800 ns), the random-start reset runs of the patched levels, the retention
check, the equivalence jobs of ``fred_eco`` and ``fred_metal``, the hold
reports, the hand-off views and their check (0 faults, 20 slacks a corner
within 2 ps of the flat sign-off at each level), the abstract of
``fred_fast`` against ``fred``'s (223.182 by 141.21 um, 1,207 pins), and the
port slack of ``fred_fast``'s flow against the sign-off (within 0.2 ps on the
listed paths). ``signoff run --record`` renewed ``runs/signoff.csv``.

The final DEFs and netlists of ``fred``, ``fred_eco`` and ``fred_metal`` are
byte-identical to those of run signoff-1210, so their figures are those of
release 1.2.1. The GDS files differ only in the time stamps of their cells.

2 fred_fast
===========

``fred_fast`` was synthesized from the frozen RTL for 800 ps and laid out with
``fred``'s scripts, its flow reading the port paths at the sign-off's
reference register. No other lever was used. Its setup is limited by the
credit return input of destination 3 (+6.0 ps at SS, from ``qout3_credit`` to
``g_dest[3].u_egress.credit_returned``), and its hold by a spare scan hop
(+12.2 ps at FF). The comparison with ``fred`` is generated into the
integration notes, section 10, and the release notes, section 4. Utilization
at floorplan is 51.93%, under the level's 55% ceiling, and the grade takes 4
um2 less design area than ``fred`` (16,502 against 16,506 um2 at the final
stage), because synthesis for 800 ps gave 847 fewer cells.

3 Not run
=========

The hand-off views were checked against the flat sign-off at the ports with
the least slack of each interface, as for the other levels. No second run was
made at the commit that carries the documents. The commits after a85191c
change only documents, run records, the sign-off record and the tables'
generator, none of which enters a layout stage or the sign-off's inputs.
