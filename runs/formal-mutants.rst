=====================================================
Run formal-mutants: proofs of the surviving mutants
=====================================================

1 Harness
=========

Three mutants survive the sign-off's mutant check and were argued
equivalent in Run bench-mutant-closure (section 2.5) and Run
bench-throttle-resets (section 2). Their places were read from the
sign-off's own lists of ``fred_eco`` (``signoff run signoff/fred_eco.toml
--only mutants -j 4``, run mut-1 in 288 s, and with ``--seed 2 -j 3``, run
mut-2 in 354 s), which name the same survivors as before. The release unit,
the staging unit and the scoreboard are the same files at both levels,
because the patches of ``fred_eco`` touch none of them, so the numbers of
``fred`` were taken from Run bench-mutant-closure and its lists were not run
again. The mutants are listed below.

.. table:: Surviving mutants

   ============ ========= ======== ================= ===================== ==========================================
   Proof        Level     Draw     Mutant            Instance              Change
   ============ ========= ======== ================= ===================== ==========================================
   empty_flag   fred      default  20 (fred_eco 21)  g_dest[3].u_release   empty flag reads the valid bits of queue 0
                                                                           twice and those of queue 2 never
   oldest_reset fred_eco  seed 2   90                g_dest[1].u_release   ``oldest_match`` takes its next state at a
                                                                           reset edge
   slot_pointer fred      seed 2   17 (fred_eco 18)  g_dest[0].u_board     reset write of the pointer of slot 44
                                                                           lands on slot 40
   ============ ========= ======== ================= ===================== ==========================================

``checks/mutant_proofs/mutant_proofs.py`` builds each harness from the RTL
as it stands, from ``rtl/`` for ``fred`` and from ``build/eco/src/rtl`` for
``fred_eco``. It copies the units, turns every ``fred_clock_gate`` into an
enable of the flops on its gated clock (enable or ``test_enable``), and
applies the mutant as a text edit that must match exactly once. Each side is
then a module of its own with the unchanged or the mutated unit inside, and
Yosys writes both as gate netlists. The undefined bits of the RTL (reads past
the end of an array and the macro's read during a write) are tied to zero
alike on both sides.

The equivalence checker compares two designs with free registers from one
cycle of reset, so it takes the proofs and needs no miter. A design starts
from any state, is reset for one cycle and must then give the same outputs
as the other in every cycle. The three harnesses are listed below.

.. table:: Harnesses

   ============ ================================================================================
   Proof        Sides
   ============ ================================================================================
   empty_flag   one staging unit feeding one release unit, which takes the unit's own pops.
                Outputs are the release outputs except the flag, ``room``, ``stage_empty`` and
                ``queue_empty`` (``stage_empty & empty``, as QUEUE_EMPTY takes it). The staging
                macros are boxes of the kit's library, compared at their pins, so their read
                data is free and the same on both sides.
   oldest_reset the release unit alone, every port an output or a free input
   slot_pointer the scoreboard driving the release unit as in a destination, with the macro
                modelled by its RTL model (``model/macros``). Ring words and pointers differ
                between the sides, so only the ports that leave the pair are compared.
   ============ ================================================================================

The same script also writes each harness as an sby miter, with both sides
on the same free inputs, reset in the first cycle and every register and
memory word starting at zero. No property sums 64 bits (the scoreboard's
empty flag is an OR of its counts), so ``abc pdr`` was used throughout.

2 Results
=========

``make mutant-proofs`` (run mp-1, at commit cb9c759) gave the results below.
Each proof has a time limit, 600 s for the first two and 1800 s for the slot
pointer, and the target fails unless every proof ends as proved.

.. code-block:: text

   mutant proofs: empty_flag    PROVED      71 s (netlists 6 s)
   mutant proofs: oldest_reset  PROVED      12 s (netlists 6 s)
   mutant proofs: slot_pointer  OPEN        93 s (netlists 20 s)
     not proved: open: difference not replayed (no trace: runs made paired registers
     differ, but no port showed it; 48 registers of the golden stayed unknown), the
     designs differ at pop[0] in frame 13; suspect cell u_board.slot_ptr_reg[44][0]
   mutant proofs: not all proved

The sby miters were run on the harnesses that the script wrote, by hand
before the target existed (run sby-hand), and the table below sets the two
provers side by side. The empty flag needs ABC's signal correspondence
ahead of pdr in sby, as in the earlier run outside the repository.

.. table:: Proofs

   ============ ============================ ======= ========================== ===========
   Proof        Equivalence checker (mp-1)   Time    sby (sby-hand)             Time
   ============ ============================ ======= ========================== ===========
   empty_flag   proved                       71 s    proved, ``scorr; pdr``     12 s
   oldest_reset proved                       12 s    proved, ``pdr``            322 s
   slot_pointer open, difference without a   93 s    not finished, ``pdr`` at   1800 s
                trace                                frame 6                    (limit)
   ============ ============================ ======= ========================== ===========

The mutants of the empty flag and of ``oldest_match`` are therefore proved
equivalent from reset, the empty flag only at QUEUE_EMPTY. The slot pointer
mutant is not proved. The checker named a difference at ``pop[0]`` in frame
13 but could not replay it to a port, and a run by hand with the memory
words of both sides started alike (``coupled``) gave the same answer. A
bounded run of ABC (``bmc3``) on sby's model of the miter cleared frames 0
to 4 in 4 s and had not finished frame 5 when it was stopped at 900 s. The rotation argument of Run
bench-mutant-closure thus stands unproved and unrefuted, and
``make mutant-proofs`` exits 2 on it.

3 Fault cases
=============

Two real faults were built into the same harnesses in place of the mutant:
the reset of ``entry_valid`` lost in the release unit (harness of
oldest_reset), and an empty flag that stays low once queue 0 has released
(``!any_valid && !release_last[0]``, harness of empty_flag). ``make
mutant-proofs-fault`` passes only if each is refuted. Both were refuted in
run mp-fault-1, and by sby in run mp-sby-fault-1 (``make
mutant-proofs-sby-fault``). Frames are the checker's own count and steps
are sby's, and neither is claimed to be the shortest counterexample.

.. table:: Fault runs

   ============ ============ ========================== ======= ========================= =======
   Fault        Harness      Equivalence checker        Time    sby                       Time
   ============ ============ ========================== ======= ========================= =======
   entry_reset  oldest_reset refuted, ``empty`` frame 4 5 s     refuted, ``empty`` step 2 7 s
   empty_last   empty_flag   refuted, ``queue_empty``   7 s     refuted, ``queue_empty``  17 s
                             frame 16                           step 6
   ============ ============ ========================== ======= ========================= =======

.. code-block:: text

   mutant proof faults: entry_reset in oldest_reset: refuted, as it must (5 s)
     refuted: the designs differ at empty in frame 4; suspect cell _16458_ ($_MUX_)
   mutant proof faults: empty_last in empty_flag: refuted, as it must (7 s)
     refuted: the designs differ at queue_empty in frame 16; suspect cell _15815_ ($_NOT_)

4 Not run
=========

``make mutant-proofs-sby`` was not run as a whole. Its proofs come from run
sby-hand on the harnesses of the same script, whose miters differed from the
committed ones only in the labels of their assertions. No fault case was
built into the slot pointer harness. The mutant lists of ``fred`` were not
run, and the sign-off still counts all three mutants as survivors. The
clock gates are modelled as enables in every harness, so a fault in a gate
itself is outside these proofs.
