=====================================================================
Run bench-reset-faults: broken copies for the fabric reset checks
=====================================================================

1 Checks
========

The ``fabric_reset`` run of the ``fred_eco`` testbench ends with a sweep of
THROTTLE writes that the slave takes at fabric edges 1 to 4 after
``rst_fabric_n`` falls (Run bench-throttle-resets, section 4.2). The
interface datasheet (sections 10 and 13.4) lets a write taken at edges 1 to
3 take effect or not, and the bench reads THROTTLE back in the first address
phase after the release. Two of its checks had never failed on a broken
input, because other checks stopped every broken copy first. They are listed
below.

.. table:: Checks of the taken-write sweep

   ================================ ===================================================================
   Check                            Message
   ================================ ===================================================================
   write taken at edge 1, 2 or 3    ``THROTTLE write of W taken at fabric edge N after the reset fell:
                                    read V, expected W or K``
   write presented at edge 4        ``THROTTLE write presented at fabric edge 4 after the reset fell:
                                    read V, expected K``
   ================================ ===================================================================

Here W is the value written, K the value read after the previous write and
V the value read back.

2 Broken copies
===============

``tests/cases/reset_faults.py`` copies the patched RTL from
``build/eco/src/rtl`` and applies the edits of one case, each of which must
match exactly once. ``make eco-bench-reset-faults`` first runs
``fabric_reset`` on the unbroken copy, which must pass, and then on each
broken copy, in the four-state simulator from unknown registers at seed 1.
A case passes only if its run fails and the first ``ERROR`` line of its log
holds the case's message, so a case stopped by another check first counts
as a failure. The target is not part of CI. The copies are listed below,
with F the last fabric edge before the fall.

.. table:: Broken copies of run reset-faults-1

   ================= ======================================================== ===============================
   Copy              Edit                                                     First failing check
   ================= ======================================================== ===============================
   data_after_fall   ``fred.sv``: the bridge's ``wdata`` input has bit 1      write taken at edge 2 reads
                     cleared while ``fabric_running`` is low                  neither value
   start_in_reset    ``fred_ahb.sv``: ``start`` blocked by the reset one      write presented at edge 4
                     edge late on the fall. ``fred_bridge.sv``: the fabric    reads its own value
                     side register block reset two edges late on the fall
   ================= ======================================================== ===============================

2.1 Write data after the fall
-----------------------------

The bridge loads its held write data at the edge after the address phase,
and ``fabric_running`` is low from F + 2. A write addressed before the fall
loads at F + 1 or earlier, and one taken at edge 1 loads at F + 2 from the
value before that edge, so neither is changed and the cut sweep still sees
every write in flight take effect. A write taken at edge 2 loads at F + 3
and lands with bit 1 of LIMIT_0 cleared. One taken at edge 3 loads at F + 4
but has no effect, as in the unbroken design.

Only bit 1 of LIMIT_0 is cleared, so that the limit stays between 1 and the
larger of the old and new values and the window checks stay quiet. A written
LIMIT_0 of 6 or 7 becomes 4 or 5. Six of the eight alignments failed. The
other two wrote a LIMIT_0 of 8, which bit 1 does not change. A variant that
set all five bits of LIMIT_0 (limit 31) was stopped first by a window check,
and the target rejected it:

.. code-block:: text

   first:    ERROR 17227.3 ns cycle 19357: qout0 window 1206 from cycle 19342: 16 quads in a window with a THROTTLE write, larger limit 6

The model's read check fails at the same edge as the aimed check and prints
after it. It cannot be kept quiet by any third value, because the model holds
exactly the old and the new value after a write taken in the fall.

2.2 Write presented at edge 4
-----------------------------

The slave refuses a write addressed at F + 4, because ``fabric_reset`` is
high from F + 3. With only the slave's ``start`` one edge late (copy
slave-late, run by hand), the slave raised ``start`` for the write at
F + 4 in all eight alignments, but the bridge's reset at the same edge
cleared its busy and data phase flags, so no request crossed and the run
passed. The request of a write taken at edge A on an idle bridge rises at
A + 1, so the bridge's reset must act no earlier than F + 6 for the write to
cross. With only the bridge two edges late (copy bridge-late), the run also
passed, and the writes taken at edge 3 on an idle bridge and at edge 1
behind a read now took effect in 8 of 8 alignments each, which the datasheet
allows. Both edits are needed, and with both the write lands with its own
value.

The slave's response registers keep their reset in this copy, so hreadyout
stays high from F + 4 as the bus monitor requires. A copy with the whole
fabric reset two edges late (copy reset-late, run by hand) tripped the bus
monitor first. Its new delay flops start unknown, which left hreadyout
unknown at power-on, and the first transfer cut in the frozen part of the run
kept hreadyout low into the reset:

.. code-block:: text

   ERROR 8.3 ns ahb: hreadyout x hresp x unknown
   ERROR 155.1 ns ahb: hreadyout 0 hresp 0 during fabric reset

3 Results
=========

Run reset-faults-1 (``make eco-bench-reset-faults``) passed in 4.1 s. Its
output is given below.

.. code-block:: text

   reset faults: unbroken: BENCH PASS, as it must
   reset faults: data_after_fall: BENCH FAIL, exit 0, first error as expected
     ERROR 17248.7 ns cycle 19381: THROTTLE write of 08060706 taken at fabric edge 2 after the reset fell: read 08060704, expected 08060706 or 0c050a03
     ERROR 17248.7 ns cycle 19381: THROTTLE read 08060704, expected one of 0c050a03 08060706
     ERROR 17317.1 ns cycle 19457: THROTTLE write of 09060707 taken at fabric edge 2 after the reset fell: read 09060705, expected 09060707 or 08060704
   reset faults: start_in_reset: BENCH FAIL, exit 0, first error as expected
     ERROR 18531.4 ns cycle 20822: THROTTLE write presented at fabric edge 4 after the reset fell: read 08080706, expected 0c050a03
     ERROR 18599.8 ns cycle 20899: THROTTLE write presented at fabric edge 4 after the reset fell: read 09080707, expected 08080706
     ERROR 18666.5 ns cycle 20974: THROTTLE write presented at fabric edge 4 after the reset fell: read 0a080708, expected 09080707

The copy data_after_fall gave 12 errors, the aimed check and the model's read
check at each of six alignments. The copy start_in_reset gave 8 errors, all
from the aimed check. The unbroken copy ran 21,783 cycles, and its sweep gave
the outcomes of Run bench-throttle-resets, section 4.2. The state of the two
checks before and after this run is listed below.

.. table:: The two checks before and after run reset-faults-1

   ================================ ================================ ================================
   Check                            Before                           After
   ================================ ================================ ================================
   write taken at edge 1, 2 or 3    never seen to fail               first error of data_after_fall
   write presented at edge 4        never seen to fail               first error of start_in_reset
   ================================ ================================ ================================

The three copies were also run by hand from random starts 1 to 3 of the
design (run reset-faults-random). The unbroken copy passed all three, and
each broken copy failed all three with the same first error as above.

The target's own failures were seen on bad inputs: a run name that the bench
does not know made the unbroken copy fail and both cases report a wrong first
error, the slave-late copy as a case reported ``BENCH PASS, but it must
fail``, the limit-31 variant reported a wrong first error, and an edit text
found 0 times left its copy unmade.

4 Not run
=========

The broken copies were run at seed 1 and one phase of the clocks only, and
not in the two-state simulator, at gate level or in the sign-off's bench
check. The check of a write taken after the fall failed at edge 2 only. The
copies that would make it fail at edge 1 or 3 were not made. The copies
slave-late, bridge-late and reset-late, and the runs from random starts,
were run by hand in ``build/eco/try``, outside the target. The datasheet's
sentence on transfers cut by a core reset (Run bench-throttle-resets,
section 4.3) is not touched by these cases.
