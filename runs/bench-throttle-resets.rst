==============================================================
Run bench-throttle-resets: reset runs of the release throttle
==============================================================

1 Bench
=======

The ``fred_eco`` testbench is the frozen testbench with ``eco/bench.patch``
applied. Its three reset runs (``core_reset``, ``fabric_reset`` and
``both_resets``) were first read against the conditions that the frozen
reset runs cover. The conditions and the state of the patched bench before
this change are listed below.

.. table:: Reset conditions in the patched bench before the change

   ================================== ================== ================== ==================
   Condition                          ``rst_core_n``     ``rst_fabric_n``   both
   ================================== ================== ================== ==================
   minimum lengths                    yes                yes                yes
   random start                       not run            not run            not run
   mid-window, LIMIT under 16, window yes, cycles 7 and   yes, cycle 5       no
   partly spent                       11 of a window
   each cycle of a bridge transfer    no, one read in    CTRL, read and     no
                                      flight, no         TABLE, no
                                      throttle           throttle
   access in the first cycle after    THROTTLE read and  THROTTLE read      CTRL read
   the reset ends                     write
   ================================== ================== ================== ==================

The missing cases were added to the three reset runs, because the sign-off
takes at most twelve runs and the plan has twelve. They are listed below.

.. table:: Cases added to the reset runs

   ================ ==============================================================
   Run              Case
   ================ ==============================================================
   ``core_reset``   A THROTTLE access cut by a core reset 0 to 8 fabric cycles
                    after its address phase, reads and writes alternating, with
                    traffic at LIMITs 0c050a03 and the reset placed near cycle 5
                    of a window. A run to qout1 whose ticket follows 60 cycles
                    later is sent before the traffic. THROTTLE is read in the
                    first fabric cycle after each release.
   ``core_reset``   The first access after a core reset, a THROTTLE write
                    addressed at fabric edge 1 to 10 after the release, at 0.1 ns
                    and 1.5 ns after a fabric edge, then traffic and a read-back.
   ``fabric_reset`` A THROTTLE write cut by a fabric reset 0 to 8 fabric cycles
                    after its address phase, on an idle bridge and right behind a
                    read, the latter at each of the 8 alignments of the two clocks.
   ``fabric_reset`` A THROTTLE write taken by the slave at fabric edge 1, 2 or 3
                    after ``rst_fabric_n`` falls, and one presented at edge 4,
                    each at the 8 alignments.
   ``both_resets``  Both resets at cycle 5 of a window under LIMITs 0c050a03, and
                    both in each of the 9 fabric cycles of a THROTTLE access,
                    with THROTTLE read in the first address phase after them.
   ================ ==============================================================

Every reset in mid-window now fails the run when no destination with a LIMIT
of 1 to 15 has released part of it in the window at that point
(``no window partly spent``). The bench master drops its bus as it enters a
fabric reset. It now keeps the data of a write on the bus for one more
cycle, so that a write that the slave still takes carries its own data, and
the THROTTLE model is told of such a write as one that may or may not land.

The twelve runs took 7.5 s of simulation in the sign-off's bench check (run
after-1), against 6.7 s in run-2 of Run bench-throttle, while other jobs ran
on the machine. The reset runs grew from 4,262 to 14,743
cycles (``core_reset``), from 8,823 to 21,783 (``fabric_reset``) and from
4,598 to 7,934 (``both_resets``).

2 Mutant 90
===========

In the second mutant draw, mutant 90 drops the reset of ``oldest_match`` in
the release unit of qout1, so that the flag takes its next-state value at
every reset edge. The flag is read in two places only: in ``head_waits``,
gated with ``entry_valid`` and ``copy_valid``, and in the hold branch of its
own next state, which applies to a valid entry without a copy. The reset
clears ``entry_valid`` at its first edge, and an entry becomes valid again
only by a load, which writes the flag from the load path. A flag kept over
a reset therefore sits in an empty entry until it is overwritten, and no
output can differ. No bench case can catch the mutant.

The core reset case above resets the block while a head of qout1 holds its
flag (a diagnostic build showed the flag set in queue 1 at each of the nine
resets) and then sends a run to qout1 ahead of its ticket. The mutant still
survived it, as the argument says.

The equivalence was proved from reset (run formal-90, in
``build/eco-bench/formal-90``, outside the repository). Both versions of
``fred_release`` were placed side by side on the same free inputs, with
reset asserted in the first cycle and every register starting at zero, and
every output was compared in every cycle. Each clock gate of the unit was
modelled in both copies as an enable of the flops behind it, because the
proof has one clock. The prover's property-directed reachability engine
(sby, ``abc pdr``) proved the miter in 406 s. A second miter that also
asserts the state correspondence (every register equal, the flag equal
where the entry is valid) passed k-induction at depth 2 in 475 s. With the
reset of ``entry_valid`` lost instead, a real fault, the first miter failed
at step 2 in 10 s.

The other survivors were handled as follows.

* Mutant 21 of the first draw, the empty flag of the release unit of qout3
  reading queue 0 twice and queue 2 never, was proved equivalent at
  QUEUE_EMPTY (run formal-21). The miter holds one staging unit, whose macro
  read data is left free, feeding both release units. It takes the original's
  pops, the mutant's are asserted equal, and ``stage_empty & empty`` is
  compared with every other output. ABC proved it in 10 s on the model that
  sby wrote (signal correspondence, then ``pdr``), while sby's own ``abc
  pdr`` had not finished after 9 minutes and was stopped. The release flag
  alone differs at step 5, which the same miter shows when it compares
  ``empty`` without the AND. This is the argument of Run
  bench-mutant-closure, section 2.5, now proved.
* Mutant 18 of the second draw, the reset write of the slot pointer of slot
  44 of qout0 landing on slot 40, was not proved. Its equivalence is a
  rotation of the ring lanes rather than an equality of registers, and is
  argued in Run bench-mutant-closure, section 2.5.

3 Random-start reset runs
=========================

``make eco-bench-reset-random`` runs the frozen bench's ``bench-reset-random``
on the patched RTL and bench: the three reset runs from three random starts
of the design, in the four-state simulator with the design in two states.
It passes only when every run ends in ``BENCH PASS`` with exit 0. All nine
passed in run reset-1, in 7.5 s with the build.

.. code-block:: text

   start 1  test=core_reset      BENCH PASS   exit 0
   start 1  test=fabric_reset    BENCH PASS   exit 0
   start 1  test=both_resets     BENCH PASS   exit 0
   ...
   start 3  test=both_resets     BENCH PASS   exit 0

On a copy of the patched RTL in which the core reset no longer clears
THROTTLE (run reset-broken), six of the nine runs failed and the target
exited with status 2. Start 1 failed on the read-back after a reset. Starts
2 and 3 failed on the windows, because their random THROTTLE held limits
that the bench did not know of. The fabric reset runs passed, since they
write THROTTLE before they first read it, and their random start did not
show in a window that the monitor checks.

.. code-block:: text

   start 1  test=core_reset      BENCH FAIL   exit 0
   start 1  test=fabric_reset    BENCH PASS   exit 0
   start 1  test=both_resets     BENCH FAIL   exit 0
   ...
   ERROR 4055.6 ns cycle 4557: read 0x00c THROTTLE after both resets: 0c050a03, expected 00000000
   ERROR 110.8 ns cycle 125: qout1 window 4 from cycle 110: quads 0000000001111111 with a backlog at LIMIT 0, expected 1111111111111111

The four-state run of ``both_resets`` (``make eco-bench-4state``, run
4state-1) showed no unknown control output with the new cases.

4 Outcomes left open by the datasheet
=====================================

4.1 First access after a core reset
-----------------------------------

The interface datasheet (section 10) allows ERROR with no effect or OKAY with
its effect for a transfer addressed within 8 fabric cycles after an edge of
``rst_core_n``. The earlier runs addressed the first access at the first
fabric edge after the release, where it always got ERROR. The sweep of the
``core_reset`` run gave the outcomes below, by the fabric edge of the
address phase after the release and the time of the release after the
preceding fabric edge.

.. table:: First access after a core reset, run after-1

   =========== ========== ==========
   Edge        0.1 ns     1.5 ns
   =========== ========== ==========
   1 to 4      ERROR      ERROR
   5           OKAY       ERROR
   6 to 10     OKAY       OKAY
   =========== ========== ==========

The slave refuses a transfer while it sees the core in reset. The core's
flag for it falls at the fifth clk_core edge after ``rst_core_n`` rises (two
synchronizer stages, two fan-out stages and the flag register), 3.6 to
4.4 ns after the release, and reaches the slave through two fabric
synchronizer stages, 5.2 to 7.8 ns after the release in all. A transfer
addressed at edge 3 or earlier is therefore always refused and one at edge
6 or later never, and edges 4 and 5 depend on the phase. Every OKAY write
was read back with its value, and the traffic after it was held to its
limits. Within the 8 cycles the run counted 7 OKAY with their effect and 20
ERROR without, including the accesses in the first cycle after the other
core resets. An ERROR at edge 9 or 10 fails the run.

4.2 THROTTLE write cut by a fabric reset
----------------------------------------

The datasheet allowed a write in flight at a fabric reset to take effect or
not. Every such write took effect, and the outcomes are listed below.

.. table:: THROTTLE writes and fabric resets, run after-1

   ============================================= ======= ========= ========
   Write                                         Writes  Effect    None
   ============================================= ======= ========= ========
   in flight at the fall, idle bridge            8       8         0
   in flight at the fall, right behind a read    56      56        0
   completed before the fall                     18      18        0
   taken at edge 1 after the fall, idle bridge   8       8         0
   taken at edge 1 after the fall, behind a read 8       0         8
   taken at edge 2 after the fall, idle bridge   8       8         0
   taken at edge 3 after the fall, idle bridge   8       0         8
   presented at edge 4 after the fall            8       not taken
   ============================================= ======= ========= ========

A crossed transfer took 7 fabric cycles in this run, so the writes cut 0 to
6 cycles after their address phase were in flight and those cut at 7 and 8
had completed. The idle-bridge row in flight includes the earlier case cut
2 cycles in.

The RTL of the bridge gives the same. Let F be the last fabric edge before
``rst_fabric_n`` falls. The synchronizer passes the fall at F + 2, the
fabric reset register rises at F + 3, and the slave and the bridge take
their reset values at F + 4. A write addressed at edge A raises the bridge
request at A + 1 on an idle bridge. Right behind a transfer answered at edge
A - 2 it waits for the old acknowledge to fall. The core lowers it at the
third clk_core edge after the old request falls (1.8 to 2.7 ns), the
acknowledge synchronizer shows it low from A + 1, ``returning_q`` clears at
A + 2 and the request rises at A + 3. A write addressed before the fall
has A <= F, so its request rises before the reset at F + 4 and stays high
for at least one fabric cycle (1.667 ns), which is longer than a clk_core
cycle. The core's synchronizer therefore takes it and
the core performs the write with the data held at A + 1. A write that the
slave takes at an edge after the fall has no effect when its request would
rise at F + 4: at edge 3 on an idle bridge and at edge 1 behind a read.

The datasheet sentences were narrowed to this in sections 10 and 13.4: a
write in flight, addressed before ``rst_fabric_n`` falls, still takes
effect, and one that the slave takes at an edge after the fall, before the
reset acts, may or may not. The bench now fails a write in flight that had
no effect. In all, the run counted 98 writes with their effect and 16
without.

4.3 Transfers cut by a core reset
---------------------------------

Of the THROTTLE accesses cut by a core reset while in flight, 0 to 6 fabric
cycles after their address phase, the one cut at once got ERROR and the
other six got OKAY. The core had performed them before the reset acted, and
their answer reached the slave before the core's reset flag did. The
accesses cut at 7 and 8 cycles had completed with OKAY. THROTTLE read 0
after every reset. The datasheet (section 10) says that the slave answers
ERROR, with no effect, to a transfer in flight, which is stricter than the
design. That sentence was not changed here.

5 Results
=========

The sign-off's function checks were run on the patched bench with a copy of
the configuration that points at the copy of the sources in
``build/eco-bench/src``, once per draw (runs after-1 and after-2, ``signoff
run --only lock,design,bench,coverage,mutants -j 6``). The mutant checks of
both draws before the change are runs before-mut-1 and before-mut-2
(``--only mutants -j 4``).

.. table:: Mutants of fred_eco

   ============= ============= ========================= =========================
   Draw          Item          Before                    After
   ============= ============= ========================= =========================
   default seed  all modules   29 of 30 (before-mut-1)   29 of 30 (after-1)
   default seed  control       20 of 20 (before-mut-1)   20 of 20 (after-1)
   seed 2        all modules   29 of 30 (before-mut-2)   29 of 30 (after-2)
   seed 2        control       19 of 20 (before-mut-2)   19 of 20 (after-2)
   default seed  survivors     21                        21
   seed 2        survivors     18, 90                    18, 90
   ============= ============= ========================= =========================

The draws did not move, and the counts stayed as they were, because the
three survivors are equivalent (section 2). Every other check of runs
after-1 and after-2 passed, as listed below.

.. table:: Function checks of fred_eco, runs after-1 and after-2

   ============ ========================================= ========= =========
   Check        Result                                    after-1   after-2
   ============ ========================================= ========= =========
   lock         0 of 7 locked files changed               0 s       0 s
   design       14 of 14 items, 12 runs                   41 s      34 s
   bench        12 runs, BENCH PASS                       256 s     238 s
   coverage     601 of 601 lines, 137 of 137 branches     261 s     240 s
   mutants      29 of 30 all, control as above            440 s     447 s
   ============ ========================================= ========= =========

The bench figures did not change: bench_quads_per_cycle 3.861,
bench_idle_latency_cycles 7 and bench_throttled_quads_per_cycle 1.998. The
frozen level's function checks passed on the locked bench (run
fred-function, ``signoff run signoff/fred.toml --only
lock,design,bench,coverage -j 4``), with 581 of 581 lines and 124 of 124
branches.

6 Broken RTL
============

The new cases were run on broken copies of the patched RTL in
``build/eco-bench``, and one copy of the bench. The copies and the checks
that failed are listed below.

.. table:: Runs on broken RTL

   ======================== ======================================== =========================================
   Copy                     Change                                   Failing check
   ======================== ======================================== =========================================
   kept over core reset     THROTTLE not cleared by ``rst_core_n``   ``eco-bench-reset-random`` (run
                                                                     reset-broken), read-back after both
                                                                     resets
   refused but performed    the slave starts the bridge for a        first-access sweep: windows held to the
                            transfer that it refuses while the core  written limit while the bench expects
                            is in reset                              LIMIT 0
   ERROR bound of 4         bench copy taking 4 fabric cycles as     first access at edge 5: ERROR
                            the bound instead of 8
   throttle holds all       every release held while a LIMIT is set  ``no window partly spent``
   request late             the bridge waits one more cycle for the  in-flight write behind a read with no
                            old acknowledge                          effect
   cut data late            write data register also loaded during   windows over the written limit in the
                            a fabric reset                           cut sweep
   ======================== ======================================== =========================================

.. code-block:: text

   ERROR 7256.3 ns cycle 8153: first access after a core reset, 5 fabric edges after the release: ERROR
   ERROR 1943.3 ns cycle 2184: core reset in mid-window: no window partly spent at LIMITs 05020a03 when the reset came
   ERROR 8630.2 ns cycle 9697: THROTTLE write of 08070905 cut 0 fabric cycles after its address phase: read 0c050a03, expected 08070905

The copy with the fabric reset two edges late failed the ``fabric_reset``
run on the slave's own response checks before it reached the new cases.
The broken copies were run one run at a time in the four-state simulator
(from X, or from a random start where X from the fabric side stopped the
run early), not in the sign-off's simulator.

7 Not run
=========

The gate-level runs and the rest of the sign-off were not run on the new
bench. Mutant 18 is argued equivalent but not proved, and it still counts
as a survivor, as do mutants 21 and 90, whose proofs ran outside the
sign-off. The proofs model the clock gates of the unit as enables, and the
proof of mutant 21 leaves the staging macros' read data free. The check of a
write taken after the fall that reads back neither value, and the check of
the write presented at edge 4, did not fire on any broken copy, because
other checks stopped those runs first. The copy with the core's reset flag
held 11 clk_core cycles longer failed only on checks that were there before.
The three random starts of run reset-1 share the bench seed and the phase of
the clocks, so their outcome counts are the same.
