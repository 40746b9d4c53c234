===========================================
Run bench-first-mutants: first mutant check
===========================================

1 Run
=====

The sign-off's coverage and mutant checks were run on the full RTL with the
twelve testbench runs (``signoff run signoff/fred.toml --only
mutants,coverage``, 5 cores). Coverage passed at the first attempt. The
mutant check first stopped before drawing a mutant, because with no mutant on
four runs hung on the RTL as the synthesis front end reads it.

.. code-block:: text

   error run: with no mutant on, run test=random of fred_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL, after: ERROR 5981.2 ns cycle 6721:
   no flit for 6000 cycles with 471 records expected

2 Diagnosis
===========

Each unit was read on its own by the same front end and put back into the RTL
testbench in place of its source. Only the release unit failed, and only the
ticket_race, registers and random runs, in which a ticket arrives after its
record has reached the queue head. The unit updated one lane of a copy's lane
flags by a variable-index write and read the flags back in the same block to
form the head's match flag. The front end's reading of that sequence differs
from the simulator's, so the match flag never rose and the head waited for
good. The updates were rewritten as masks with the same function
(``with_lane`` and ``with_insert``), after which the unit read by the front
end passes every run.

3 Result
========

The mutant check then ran. Its figures before and after the fix are given
below.

.. table:: Mutant check

   ================ ================ ===============================
   Item             Before the fix   After the fix
   ================ ================ ===============================
   All modules      not drawn        24 of 30 caught (85% needed)
   Control logic    not drawn        passed
   Coverage         passed           passed
   ================ ================ ===============================

The six survivors were a slot-fold bit of one destination's staging read,
the invalidation of a popped head entry, the queue index of one STATUS
flag, the slot compare of a lookup result, and one slot's count and pointer
update. Their common cause is that the workloads keep every tile in a
16 by 16 window, which reaches only 32 of the 64 slots of each destination
and none of the upper tile bits, and that STATUS was read only in a few
states. The testbench gets a random run over the whole tile range, a STATUS
check at the end of every run and per source and destination, and a
directed case of two lookups of different slots in flight.
