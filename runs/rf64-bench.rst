==============================================================
Run rf64-bench: bench, traces and mutants of fred_rf64
==============================================================

1 Runs
======

The derivative's sources are those of commits 36fbd77 (wrapper, scoreboard,
macro model, design file) and e35ff16 (sign-off configuration), unchanged
since. The trace comparison and the derivative's mutant proof are new files
under ``checks/traces``, uncommitted when the runs were made. The commands
are listed below, each named after its output folder. Every run used at most
5 threads.

.. table:: Runs

   ===================== ======================================================================= =========
   Run                   Command                                                                 Time
   ===================== ======================================================================= =========
   function-rf64         ``make function-rf64``                                                  72 s
   function-rf64-full    ``signoff run signoff/fred_rf64.toml --only                             4 min 29 s
                         lock,design,bench,coverage,mutants -j 5``, at 4b616ff
   function-rf64-seed2   the same, ``--only mutants --seed 2``                                   3 min 17 s
   function-rf64-fred    ``signoff run signoff/fred.toml --only lock,design,bench -j 5``         83 s
   traces                ``make rf64-traces rf64-traces-fault``, from an empty build folder      3 min 11 s
   rf64-4state           ``make rf64-bench-4state``                                              1 s
   rf64-random-start     ``make bench-reset-random`` with the derivative's TB_DIR, TB_RTL and    2 s
                         TB_MODELS
   rf64-proof            ``make rf64-mutant-proof rf64-mutant-proof-fault``                      71 s
   ===================== ======================================================================= =========

2 Bench
=======

Every one of the twelve runs passed on both levels, and the figures of the
two levels are equal.

.. table:: Bench figures

   ================================== ==================== ====================
   Figure                             fred                 fred_rf64
                                      (function-rf64-fred) (function-rf64-full)
   ================================== ==================== ====================
   bench_quads_per_cycle              3.861                3.861
   bench_idle_latency_cycles          7                    7
   bench_cycles                       35,524               35,524
   bench_random_quads_per_cycle       1.976                1.976
   bench_shared_slot_quads_per_cycle  1.057                1.057
   bench_window_end_ns                27,532.6             27,532.6
   ================================== ==================== ====================

3 Traces
========

``make rf64-traces`` builds the bench twice, with the RTL of each level and a
recorder bound into ``fred`` (``checks/traces/fred_trace.sv``), and runs the
twelve runs of each. The recorder writes every output port that clk_core
drives, and ``scan_out``, at every clk_core edge, and ``hreadyout``,
``hresp`` and ``hrdata`` at every clk_fabric edge, each as a change with its
edge number. Values are sampled at the edge, before the flops of that edge
update. The comparison names the first edge and port at which the two
levels differ, and a trace without its closing line fails.

Every port was equal at every edge of every run. The edges compared per run
are listed below.

.. table:: Trace comparison, fred against fred_rf64 (run traces)

   ======================== ============== ================= ======
   Run                      clk_core edges clk_fabric edges  Result
   ======================== ============== ================= ======
   test=workload            35,524         18,955            equal
   test=latency             1,812          967               equal
   test=random              33,009         17,613            equal
   test=long_run            2,968          1,584             equal
   test=ticket_race         52,883         28,217            equal
   test=shared_slot         1,722          919               equal
   test=credits             1,550          827               equal
   test=registers           11,027         5,884             equal
   test=core_reset          2,304          1,229             equal
   test=fabric_reset        5,851          3,122             equal
   test=both_resets         4,598          2,453             equal
   test=random,seed=2,wide  21,354         11,394            equal
   ======================== ============== ================= ======

``make rf64-traces-fault`` builds the derivative with a copy of the wrapper
whose select register takes the read's source bit one edge after the read,
and passes only if the comparison then reports a difference. Every run
differed, and the bench also failed all twelve runs on that copy. Two of the
first differences are shown below.

.. code-block:: text

   test=workload   DIFFERS at clk_core edge 341, qout0_data: fred 0x7fc4350000424b899f80000100,
                   late_select 0x7f3868000051e2c938000000ff
   test=latency    DIFFERS at clk_core edge 329, qout0_valid: fred 0x1, late_select 0x0
   trace comparison failed on the late read select, as it must

From an empty build folder ``make rf64-traces`` took 2 min 10 s, of which
the two builds took about 63 s each and the runs 4 s a level. The fault case
then took 63 s more, nearly all of it its own build.

4 Mutants
=========

The default draw of run function-rf64-full caught 29 of 30 mutants over all
modules and 20 of 20 in control logic, as for ``fred`` in Run
bench-mutant-closure. The survivor is mutant 20, the empty flag of the
release unit of qout3 that reads queue 0 twice and queue 2 never. The
release unit is the same file at both levels, and the sign-off describes the
same change at the same line. Its argument in Run bench-mutant-closure
(section 2.5) rests on the staging unit's counts, not on its memories.
``make rf64-mutant-proof`` runs the proof of Run formal-mutants on the
derivative's own staging unit, with its eight 64-word macros as boxes, and
the equivalence checker proved it in 65 s. ``make rf64-mutant-proof-fault``
builds the lost empty flag of that record into the same harness, and it was
refuted at frame 12 in 6 s. The mutant still counts as a survivor in the
sign-off.

Mutant 91 of the control draw holds the enable of the wrapper's select
register at 1, so the register also loads between reads and the wrapper's
read data then follows the idle read address. The sign-off set it aside by
its rule for reads that no output uses, without proof, and drew another. The
release unit takes the read data only in the cycle after a read
(``read_valid``), so no port shows the change, and no test covers it.

The second draw (run function-rf64-seed2) also caught 29 of 30 and 20 of 20.
Its survivor is mutant 17, the reset write of the pointer of slot 44 of
qout0 landing on slot 40, which is mutant 17 of ``fred`` whose proof stands
open in Run formal-mutants. Its harness was built by hand for the
derivative. With ``test_enable`` free the checker reported a difference at
``pop[2]`` in frame 10 in 8 s, from a witness that it marked incomplete and
that holds ``test_enable`` high throughout, which the bench never does. With
``test_enable`` tied low it gave no answer in 1,603 s.

5 Four-state run, random starts and coverage
============================================

The four-state run of ``test=both_resets`` on the derivative showed no
unknown control output and no other error in 4,598 cycles. The nine reset
runs from random register contents passed. Coverage reached 100% of 585
lines and of 128 branches, against 581 lines and 124 branches for ``fred``
in Run bench-mutant-closure.

6 Not met and not run
=====================

Mutant 17 of the second draw is a miss, as it is for ``fred``, and its hand
harness is not a make target. Mutant 20 is proved equivalent but still
counts as a survivor. The gate-level simulation and every layout check of
the derivative were not run here. No row was added to the table of runs,
whose columns are those of the flow.
