========================
Sherman-FRED plan review
========================

1 Findings
==========

The plan was worked through with concrete cases before the RTL was written.
Each finding below gives the failing case, its severity, the fix that the
specification now carries (or the reason for none), and the testbench run or
flow run that covers it. Runs named ``+test=...`` are runs of the top-level
testbench.

.. table:: Findings and their cover

   ==== ========= ================================================ ============================================= ==============================================
   ID   Severity  Failing case                                     Fix                                           Covered by
   ==== ========= ================================================ ============================================= ==============================================
   R1   serious   A long run of one tile refills its head with     A record of the same slot as the entry ahead  Pipeline model (one long run), ``+test=long_run``
                  a staging read and then a lookup, so a           inherits its copy. Head buffers of 3 entries  (1,024 quads at one per cycle),
                  backlogged queue releases 2 records in 3 cycles  with the prefetch from registered state.      ``+test=workload``
                  (about 2.7 quads per cycle on the workload).
   R2   serious   A quad loads with count 0 from its lookup and    Every insert and retire updates every copy    Pipeline model (lookup in flight),
                  its ticket is inserted one cycle later. The      and every lookup in flight of its slot, and   ``+test=ticket_race`` (ticket 3 cycles
                  copy stays stale, the marker behind it never     pointer and count are taken with the word.    before to 3 cycles after the head load)
                  leaves, and the block hangs.
   R3   serious   Tickets issued primitive by primitive over more  The interface rules fix the ticket order      ``+test=workload``, ``+test=shared_slot``
                  tiles than slots fill a slot with two tiles, and (batches tile by tile in walk order). The     (figure listed, no target)
                  one layer waits for another by tens of thousands slot fold gives distinct slots within an
                  of cycles (about 1 quad per cycle).              8 by 8 tile window.
   R4   serious   A source stalled in mid-run falls onto another   Round robin at the granularity of a tile run  ``+test=workload`` (all sources start together,
                  source's die, and with per-record round robin    in the crossbar.                              source 1 stalls for 700 cycles, at least 3.6)
                  both stay locked at half rate (about 2.1).
   R5   serious   The table is rewritten while a tile has its      A table write is accepted only while          ``+test=registers`` (mid-tile rewrite gets
                  ticket at one die and half its quads sent. The   STATUS.IDLE is set, else ERROR.               ERROR and changes nothing, a rewrite after
                  rest goes to another die, which has no ticket.                                                 draining takes effect)
   R6   serious   A core reset alone in mid-traffic strands runs,  ``rst_core_n`` is asserted with the resets of ``+test=core_reset`` (sources, ticket source
                  tickets and credits, and late credits wrap the   the sources, the ticket source and the        and adapters reset with the block; no flit
                  counter.                                         adapters. Minimum length stated. The credit   lost or doubled; access in the first cycle
                                                                   counter saturates and counts over-returns.    after), ``+test=credits``
   R7   serious   Two rows of macros leave 46.8 um for logic that  One row of sixteen staging macros along the   Trial placement, with the CI floorplan check
                  needs about 7,300 um2, 75% of the band before    north, scoreboard macros in the release       reporting the density of each release region
                  clock tree and repair.                           regions, 100 um2 kept free in each.
   R8   minor     scan_out held to 830 ps in func against the      The scan port budget applies in mode scan.    Sign-off timing (func setup at SS, scan
                  889 ps core clock leaves 32 ps, less than a      The func SDC gives the scan ports a false     port budgets)
                  flop's clock-to-output.                          path with its reason.
   R9   minor     The outline was sized from the macros' Liberty   The outline is sized from LEF areas plus      CI floorplan check (utilization at the
                  area, 275 instead of 281 um2 each.               taps.                                         floorplan)
   R10  none      The cell ceiling of 100,000 was called too       Rejected. It is a ceiling on the netlist.     Cell count of the first synthesis in runs/
                  loose.                                           The target of about 50,000 is set through
                                                                   RESIDENT_TILES.
   R11  none      The asynchronous resets have no crossing entry   Rejected for the limits. The configuration    Sign-off crossings on the netlist
                  in the limits.                                   lists the resets as "reset", the handshake
                                                                   as "synchroniser" and the held data as
                                                                   "qualified".
   R12  none      Clock insertion was said to use up the qout      Rejected. Port budgets count from the mean    Sign-off timing and clock checks after the
                  budget.                                          clock arrival, so only skew at the port       tree
                                                                   registers enters.
   C1   serious   Source 0 draws primitives 0 and 4, both over     Interface rule 4: each source sends its runs  Protocol model (rule dropped shows the hang),
                  tiles A and B, which share a slot. Batches of    in ticket order, and a batch holds at most    ``+test=shared_slot`` (legal form: batches of
                  eight give tickets A0, A4, B0, B4, but source 0  one primitive per source. The claim that      four, completes)
                  sends A0, B0, A4, B4. After A0 retires, the      order across tiles is free was narrowed.
                  oldest ticket is A4 behind B0, and the slot
                  hangs.
   C2   serious   Tiles A and B share a slot, primitive 4 is       Interface rule 3: all runs of one primitive   Protocol model (rule dropped shows the early
                  split over sources 0 (A) and 1 (B), ring A4,     come from one source. A stored tile tag per   retire), ``+test=shared_slot`` (legal form:
                  A5, B4. B4 matches ticket A4 by sequence and     ticket was not added, because it would cost   primitive 4 on one source, completes in
                  retires it while A4's run is still in flight.    24 bits a lane in a 64-bit word.              ticket order)
   ==== ========= ================================================ ============================================= ==============================================

2 Release throttle change
=========================

The plan of the release throttle (the ECO level ``fred_eco``) was worked
through the same way against the design as built. The findings and their
cover are listed below. Runs named ``eco-...`` are the ECO runs in runs/.

.. table:: Findings on the throttle change and their cover

   ==== ========= ================================================ ============================================= ==============================================
   ID   Severity  Failing case                                     Fix                                           Covered by
   ==== ========= ================================================ ============================================= ==============================================
   E1   serious   allow gates the release, so every register fed   A script adds one gate per destination on the Retention check of the ECO layout (100% of
                  by it changes function in RTL terms. Copying     release side of DEST_ENABLE and takes only    the frozen cells in place, run ``signoff-release``),
                  the cones of changed registers moves about       the new registers' cones from the patched     equivalence of the ECO netlist with the
                  4,000 cells of the release loop, more than the   synthesis. The read terms are added by hand.  patched RTL
                  3% (about 1,710) that may move.
   E2   serious   New sinks on a leaf and a router that also       The changed nets are routed with the clock    Sign-off of both levels, run
                  moves neighbouring wires and clock trunks erode  nets and port nets held as special wires.     ``signoff-release``: setup +37.9 and +37.9 ps,
                  hold (+3.5 ps) and port-register skew (29.5 ps   Leaves that clock a port register take no new hold +11.8 and +11.8 ps, port-register skew
                  of 30 ps) on unchanged paths.                    flop. Every endpoint is timed after the ECO   29.5 and 29.6 ps (fred, fred_eco). The
                                                                   route and repaired with added cells only.     frozen flow also repairs hold on the
                                                                                                                 extracted layout (``runs/flow-margins.rst``)
   E3   serious   Most flops of a release region sit behind clock  New flops hang only on plain clk_core leaves  Equivalence (clock sources), ``+test=throttle``
                  gates. A window counter on a gated leaf stops    (buffers only up to the port), at most four   runs of the patched bench on the RTL and the
                  when its entry holds, so the four copies drift   on a leaf, and load through enable selects.   gate-level netlist of ``fred_eco``
                  apart.
   E4   minor     "At most N per window" passes a throttle that    With a backlog, credits and no marker due, a  Window assertions of the patched bench
                  releases N-1, and fails across a write that      window carries exactly min(N, 16) quads; a    (``runs/bench-throttle.rst``)
                  lands some cycles after its address phase.       window that can contain a write carries at
                                                                   most the larger limit. Both rules are in the
                                                                   datasheet (section 13.2), with the reach of a
                                                                   write as the design gives it (datasheet,
                                                                   section 8; the plan's 11 to 15 edges was too
                                                                   late).
   E5   minor     The THROTTLE flops lie level with the bridge,    New flops go in only after a clk_core flop    Scan shift through all 16 chains of the ECO
                  whose clk_fabric flops close one chain behind    whose chain successor is a clk_core flop.     netlist, floorplan check of the ECO layout
                  the lockup latch. A clk_core flop stitched there                                               (16 chains, 877 to 904 flops)
                  has no lockup latch on its way back.
   E6   minor     The project's limits files lack the outline      Both limits files were copied from the lock.  Sign-off lock item, outline goal
                  goal of the lock.                                                                              (die 31,516 um2)
   ==== ========= ================================================ ============================================= ==============================================

3 Release 1.0.1
===============

The open items of release 1.0 were worked through against the layout and
the patched bench. The cases found and their cover are listed below.

.. table:: Findings of release 1.0.1 and their cover

   ==== ========= ================================================ ============================================= ==============================================
   ID   Severity  Failing case                                     Fix                                           Covered by
   ==== ========= ================================================ ============================================= ==============================================
   F1   minor     The README held the scan-mode skew of 29.5 ps    The 30 ps target holds for the port           Sign-off clocks check of both modes
                  against the 30 ps port-register target. In mode  registers of mode func. Mode scan is held to  (``port_skew/func`` and ``port_skew/scan``)
                  scan every clk_core flop is a port register, so  the sign-off's bar of 5% of the 10 ns shift
                  the figure is the spread of the whole tree.      period (specification, section 7).
   F2   minor     The flow read the constraints before its scenes  Scenes are defined first, and the             Run flow-port-slack
                  and wires existed, so its port budgets counted   constraints are read again after every new
                  from another reference register than the         estimate or extraction of the wires.
                  sign-off's (input paths up to 10 ps apart).
   F3   minor     The router's extraction reads about 9% more      The flow extracts with OpenROAD, as the       Run flow-port-slack (SPEF byte-equal to the
                  wire capacitance than the sign-off's, so the     sign-off does, with the platform's via        sign-off's on the release layout)
                  hold repair on extracted wires worked on other   resistances.
                  delays than the sign-off judges.
   F4   minor     For an output budget the router's timer takes    None: the flow errs on the safe side. Output  Run flow-port-slack (outputs 12 to 32 ps
                  the reference register's early arrival for       paths keep large margins at sign-off.         apart at SS)
                  setup and the late one for hold, the sign-off's
                  timer the opposite.
   F5   minor     A lost reset of ``oldest_match`` (second         None needed: the flag is read only with a     Run bench-throttle-resets, formal-90 (proved
                  mutant draw of fred_eco) survives every bench    valid entry, and a load writes it first.      equivalent from reset)
                  case.
   F6   minor     The random-start reset runs were never run on    The reset runs cut THROTTLE accesses in each  ``make eco-bench-reset-random`` (run reset-1;
                  the patched bench, and its reset runs did not    fabric cycle, fail when no window is partly   reset-broken fails)
                  cut a THROTTLE access in each cycle.             spent, and access the block first after it.
   F7   minor     No run produced OKAY for the first access        Directed timing at fabric edges 1 to 10       ``+test=core_reset`` (7 OKAY, 20 ERROR)
                  after a core reset. Transfers in flight at the   after the release. The datasheet allows
                  fall also got OKAY, where the datasheet gave     either outcome for a transfer in flight
                  ERROR.                                           (section 10).
   F8   minor     No run produced a THROTTLE write without         A write in flight always lands; only one      ``+test=fabric_reset`` (98 with effect, 16
                  effect under a fabric reset.                     taken after the pin falls may not. The        without)
                                                                   datasheet says so (sections 10 and 13.4).
   ==== ========= ================================================ ============================================= ==============================================

4 Release 1.0.2
===============

The open items of release 1.0.1 were worked through against its layouts and
its hand-off check. The cases found and their cover are listed below.

.. table:: Findings of release 1.0.2 and their cover

   ==== ========= ================================================ ============================================= ==============================================
   ID   Severity  Failing case                                     Fix                                           Covered by
   ==== ========= ================================================ ============================================= ==============================================
   G1   major     The hand-off check held every hold arc to be     Setup and hold arcs are no longer compared    Hand-off check of both levels
                  shorter at FF than at SS. The port buffers of    across corners. Each view is timed in a small (``make handoff-fred handoff-fred_eco``),
                  ``qin0_data[94]`` and ``qin3_data[35]`` are      top with the hand-off budgets and must give   run handoff-hold-arcs (slow view timed as
                  HB1xp67 delay cells, which slow by about 2       the flat sign-off's setup and hold slack of   the fast one fails)
                  times from FF to SS against 1.54 for the tree,   one input and one output of each interface
                  so the correct FF arc is longer at slow input    within 2 ps at every corner. Delay arcs keep
                  transitions and both views failed.               the cross-corner order.
   G2   minor     Two mutant survivors were reported proved from   ``make mutant-proofs`` generates each         Run formal-mutants (mp-1, mp-fault-1)
                  reset by a hand-made harness kept outside the    harness from the frozen or patched RTL, with
                  repository, and the slot-pointer survivor was    clock gates as enables, and proves the empty
                  only argued.                                     flag and ``oldest_match`` survivors;
                                                                   ``make mutant-proofs-fault`` refutes two real
                                                                   faults. The slot-pointer proof did not
                                                                   finish and stays open.
   G3   minor     Two checks of the ``fabric_reset`` run, a write  ``make eco-bench-reset-faults`` breaks two    Run bench-reset-faults (reset-faults-1)
                  taken after ``rst_fabric_n`` falls that reads    copies of the patched RTL (write data cut
                  back neither value and a write presented at      after the fall, slave start and bridge reset
                  edge 4 that is taken, had never failed, because  late) and passes only when each check is the
                  other checks stopped every broken copy first.    first error of its run.
   ==== ========= ================================================ ============================================= ==============================================

The plan of release 1.2, spare cells in ``fred`` and a metal-only change as
the level ``fred_metal``, was worked through before the scripts were
written. The cases found and their cover are listed below.

.. table:: Findings of release 1.2 and their cover

   ==== ========= ================================================ ============================================= ==============================================
   ID   Severity  Failing case                                     Fix                                           Covered by
   ==== ========= ================================================ ============================================= ==============================================
   S1   rejected  Spares change the frozen design's layout from    None. The RTL stays frozen and make rebuilds  Retention check of ``fred_eco`` against the
                  placement on, so ``fred_eco``'s retention is     every level from committed scripts, as in     ``fred`` layout with spares (``make
                  measured against a base made after the           release 1.1. Spares belong in the base of a   retention-check``)
                  throttle was asked for. Proposed: add the        product, and the ECO's retention is measured
                  spares inside the ECO level instead.             against the base it is built on.
   S2   major     160 spare flops with D tied low give 160 D pins  Each spare flop takes the scan enable on D as The flow's unconstrained-endpoint check in CI
                  without a clocked arrival, and the flow's check, on SE: timed from its port in mode scan, held (``make ci-flow``), the sign-off's timing
                  which fails on an unconstrained endpoint, stops  at 0 by the case analysis of mode func, so    and equivalence checks of both modes on the
                  CI at the first landing with spares.             the flop loads 0 and never toggles. The check layouts with spares, ``make spare-check-fault``
                                                                   is not narrowed. Cost: no cell, 168 loads on  (a D tied low fails)
                                                                   the scan enable tree (specification, section
                                                                   11.1).
   S3   minor     A regular grid leaves the north band and the     A row of groups low in the north band over    Floorplan check on the placed and routed
                  channel middles uncovered: the staging row with  every channel and a group at every channel    layouts (farthest cell 20.5 um),
                  its halos is 36 um tall, so egress registers at  mouth; the grid runs south of the row only.   ``make spare-check-fault`` (fails on groups
                  the north edge lie 36 to 43 um from a group.                                                   moved out of reach)
   S4   minor     The nearest spare flop to the bit-17 read path   The mapping script takes the flag flop only   Equivalence of ``fred_metal`` with the
                  lies beside the bridge on clk_fabric, and would  from ungated clk_core leaves and the clear    patched RTL, the crossings check of
                  miss half the core's single-cycle events. A      term from the core reset's synchronized flop, ``fred_metal``, the bench's fabric-reset-alone
                  reset taken from the fabric synchronizer lets    and asserts both (``eco/metal_edit.tcl``).    test of the flag
                  the fabric reset alone clear the flag.
   S5   minor     Software cannot tell whether STATUS bit 17       The datasheet defines the bit only for parts  The bench's test of bit 17 on ``fred_eco``
                  exists: on ``fred_eco`` a credit error leaves it built from ``fred_metal``, told apart by the  (reads 0 after a credit error) and on
                  at 0, which reads as no error on ``fred_metal``, chip's revision, and names CREDIT_ERRORS_d    ``fred_metal``
                  and ID is the same on every level.               as the portable way (interface datasheet,
                                                                   section 14).
   ==== ========= ================================================ ============================================= ==============================================

5 Release 1.2.1
===============

Release 1.2 was read against its run records, scripts, integration notes and
layouts after its clean-checkout sign-off. The cases found and their cover are
listed below.

.. table:: Findings of release 1.2 and their cover in release 1.2.1

   ==== ========= ================================================ ============================================= ==============================================
   ID   Severity  Failing case                                     Fix                                           Covered by
   ==== ========= ================================================ ============================================= ==============================================
   J1   minor     Sections 1 to 7 of the integration notes gave    Every figure of the notes stands in a table   The notes of release 1.2.1, generated from
                  release 1.1 figures (port-register skew 10.3 ps, that ``make integration-tables`` writes from  its clean-checkout run signoff-1210,
                  chains of 877 to 878) beside release 1.2's.      the reports of one clean-checkout run, named  ``make integration-tables-fault`` (a report
                                                                   with its commit. A missing report, section or without a needed section stops the
                                                                   figure stops the generator.                   generator)
   J2   minor     The equivalence job of ``fred_metal`` paired     The edit script writes the pair it made (flag Run metal-equivalence,
                  registers by name, found no partner for          flop to ``credit_error_q``, pin and           ``make metal-equivalence`` in the level's
                  ``credit_error_q`` in its spare flop and ended   polarity). The job reads it and compares the  sign-off list, ``make
                  with no answer.                                  pair at an added output of both copies.       metal-equivalence-fault`` (the flop named for
                                                                                                                 ``ticket_empty_q`` is refuted)
   J3   minor     The port-register skew (10.3 to 17.1 ps), the    The macro clock buffers had piled onto tree   Run release-121-causes (release 1.1, 1.2 and
                  static IR drop (0.89 to 1.03%) and the hold      nets of spare-only leaves beside the stage    the fix at global route), run signoff-1210
                  cells by load moved from release 1.1 to 1.2      macros (nine on one net). Spare flops no      (the fix routed and signed off), hold report
                  with no stated cause.                            longer choose the leaf, and the buffers of    by launch and capture unit
                                                                   one tree net share a branch buffer three
                                                                   levels up.
   J4   major     The metal change routed its 19 nets afresh, so   The route keeps the wires of the changed      Frozen check of ``fred_metal`` with M4 to M9
                  M1 to M7 and V1 to V6 differed from              nets, cuts them only at the pins they left,   and V3 to V8, run metal-layers (changed
                  ``fred_eco``, six of them only by removal.       and routes the new connections on M2 and M3.  layers before and after)
   ==== ========= ================================================ ============================================= ==============================================

6 Release 1.3
=============

The plan of the speed grade ``fred_fast`` was worked through before its
scripts were written. The cases found and their cover are listed below.

.. table:: Findings of the plan of release 1.3 and their cover

   ==== ========= ================================================ ============================================= ==============================================
   ID   Severity  Failing case                                     Fix                                           Covered by
   ==== ========= ================================================ ============================================= ==============================================
   K1   major     The bench takes its clock from the design file,  The level has its own design file, written    The power check of ``fred_fast`` in run
                  so the workload and its power would run at       from the grade's parameter with clk_core at   signoff-130 (period item), ``make
                  0.889 ns against an SDC at 0.800 ns.             0.800 ns (``flow/grade_design.py``).          function-fast`` in CI
   K2   major     The floorplan check's 52% rule cannot hold in    For ``fred_fast`` the check holds the die,    ``make fast-floorplan-check`` in CI and its
                  ``fred``'s outline, whose cells and taps already rows and every macro's place to ``fred``'s    fault case (``fast-floorplan-check-fault``)
                  take 51.98%.                                     and utilization at floorplan to 55% at most,
                                                                   and reports it.
   K3   major     The egress budget was scaled with the clock      Egress and credit return keep 580 ps in the   The sign-off's port budget and setup checks
                  (520 ps), although it is mostly flight across    locked limits and in the grade's constraints; of ``fred_fast`` in run signoff-130
                  the die that does not shrink.                    ingress and tickets keep their share.
   K4   major     The margin count saw only the worst path of      The job starts from an endpoint-slack         Runs fast-margin (histograms at 889 and 800 ps)
                  each group, while every endpoint under about     histogram of the routed ``fred`` by           and fast-first (the same groups on
                  +86 ps at 889 ps fails at 800 ps.                structure (``make margin``), and judges       ``fred_fast`` at global route and routed)
                                                                   layouts after the tree and global route.
   K5   minor     Moving clock leaves gains nothing around the     No leaf was moved: synthesis for 800 ps       Hold cells by load of ``fred_fast`` against
                  release loop and costs hold cells elsewhere.     closed every group, so the levers after it    ``fred`` (integration notes, section 10), run
                                                                   were not needed.                              fast-first
   ==== ========= ================================================ ============================================= ==============================================

7 Release 1.3.1
===============

Release 1.3 was read after its clean-checkout sign-off. The cases found and
their cover are listed below.

.. table:: Findings of release 1.3 and their cover in release 1.3.1

   ==== ========= ================================================ ============================================= ==============================================
   ID   Severity  Failing case                                     Fix                                           Covered by
   ==== ========= ================================================ ============================================= ==============================================
   L1   minor     The README held about 29,600 characters, three   The README keeps the design, the picture, the The README of release 1.3.1 and the release
                  release tables, twenty-odd closed items and a    release with its run and commit, one table of notes, whose tables ``make release-notes``
                  dozen open ones, so an integrator read three     targets against the results of every level,   writes from one run (``make
                  pages of history before the status of the        the open items one line each with the         release-notes-fault``: a report or record
                  release and its open items.                      document that holds them, and the use, in     without a needed section or row stops it)
                                                                   about two pages. The release history and the
                                                                   closed items moved to the release notes,
                                                                   whose figures name their runs.
   L2   minor     Between the first and the rebuilt layout of      The cause is stated in the run record. Under  Run record fast-port-slack, section 6 (the
                  ``fred_fast`` the hold cells rose from 3,282 to  the new port reading the hold repair padded   first layout rebuilt and single stages run
                  3,402, 67 of them on port pins where ``fred``    the 34 AHB outputs, which already held 42.9   under each reading)
                  has none, and the SLVT share fell from 8.3% to   ps or more, and the ingress inputs read about
                  5.4%, with no stated cause.                      3 ps low at SS. The tree stage's setup repair
                                                                   left 4,424 fewer SLVT cells. The fix is
                                                                   planned for a later release, and no layout
                                                                   changed.
   ==== ========= ================================================ ============================================= ==============================================

8 Release 1.4
=============

The plan of the tall outline, level ``fred_tall``, was worked through before
its scripts were written. The cases found and their cover are listed below.

.. table:: Findings of the plan of release 1.4 and their cover

   ==== ========= ================================================ ============================================= ==============================================
   ID   Severity  Failing case                                     Fix                                           Covered by
   ==== ========= ================================================ ============================================= ==============================================
   T1   major     With the staging row at the east edge and the    Each band runs from west to east as ingress,  Run tall-first-route (at most 363 nets at one
                  crossbar and release region west of it, about    crossbar, staging row, release region with    cut, 84% of the free M6 tracks over a macro,
                  545 nets would cross the row's west edge on M6,  its scoreboard, and egress band, so the       no strip overflow), ``make tall-crossings``
                  115% of its tracks over the macros, and the      release-to-egress and credit paths cross no   and its fault case, the routed layout of run
                  band's free height of about 19 um could not take macro. The first global route is judged by    signoff-140
                  the rest.                                        the crossings by layer and the overflow of
                                                                   the free strips.
   T2   minor     The core of ``fred`` turned is 810.6 rows tall.  The outline is frozen in the level's settings Floorplan check of ``fred_tall`` (die
                  Rounded to 811 rows the die is 141.21 x 223.29   at 2,535 sites by 810 rows, a die of 141.210  31,492.654 um2, utilization 52.08% at
                  um, 31,531 um2, over the 31,516 um2 of the       x 223.020 um (31,493 um2), and the floorplan  floorplan), ``make
                  limits.                                          check asserts the die area.                   tall-floorplan-check-fault`` (a die one row
                                                                                                                 taller fails), the die area goal of run
                                                                                                                 signoff-140
   ==== ========= ================================================ ============================================= ==============================================

9 Release 1.5
=============

The findings on release 1.4 and their cover are listed below.

.. table:: Findings of release 1.4 and their cover

   ==== ========= ================================================ ============================================= ==============================================
   ID   Severity  Failing case                                     Fix                                           Covered by
   ==== ========= ================================================ ============================================= ==============================================
   M1   minor     Run record tall-first-route gave the overflow,   The global route was rebuilt from commit      Run record tall-first-route, section 1.3 (the
                  tightest area, share of the die above 100% and   18943ad and the record's figures were read    rebuild, 3 min 30 s at 8 threads) and ``make
                  wire length of ``fred_tall`` from a snapshot of  against the router's log. Every figure of     tall-crossings`` on the rebuilt database
                  the database that kept no log, and its verdict   ``fred_tall`` held. The record's overflow of
                  to route rested partly on them.                  ``fred`` was corrected to none, since the
                                                                   router's last pass cleared it.
   M2   minor     ``fred_tall`` carries 59 hold cells on port pins The cause was traced. All 59 cells sit on the Run record tall-signoff, section 4 (the
                  where ``fred`` has none, and the README's open   34 AHB outputs, padded by the global-route    global-route stage run again under each
                  item on the port padding named ``fred_fast``     and detailed-route hold repair under the      reading) and the README's open item
                  alone.                                           plain output hold delay of the sign-off port
                                                                   reading, as in ``fred_fast``. The open item
                                                                   names both levels.
   ==== ========= ================================================ ============================================= ==============================================

The findings on the plan of the derivative built from 64-word register
files, level ``fred_rf64``, and their cover are listed below. The cover
named is that of the first routed layout. The released layout passed the
same checks in run signoff-150.

.. table:: Findings of the plan of release 1.5 and their cover

   ==== ========= ================================================ ============================================= ==============================================
   ID   Severity  Failing case                                     Fix                                           Covered by
   ==== ========= ================================================ ============================================= ==============================================
   P1   major     The frozen scoreboard sets a 7-bit address and   The derivative's file list carries its own    Floorplan check of ``fred_rf64`` (36
                  instantiates the wrapper without a parameter, so copy of ``fred_board`` with the address width ``fakeregfile_64x64``, no other) and ``make
                  one default depth either splits each scoreboard  SLOT_BITS and the wrapper's depth             rf64-floorplan-check-fault`` (a missing macro
                  into two macros and a select (40 macros) or lets RESIDENT_TILES. The run record shows the diff and a ``fakeregfile_128x64`` fail), the
                  two sources share a staging macro.               of both derivative files, and the floorplan   equivalence of its stitched netlist with its
                                                                   check counts the macros by master.            RTL, its bench and trace comparison (run
                                                                                                                 records rf64-first-route and rf64-bench)
   P2   major     A select register behind a clock gate with its   The select register is an enable flop on the  Scan shift simulation of the routed derivative
                  test enable tied low passes no edge in shift     ungated clock. The 16 select registers are    through all 16 chains (42,818 bits compared,
                  when the pair issues no read, so scan shift      scan flops on leaves of the ``clk_core``      run record rf64-first-signoff)
                  would drop edges on every chain that holds one.  tree.
   P3   major     The select drives the whole read-data net where  An SLVT select drives the compare and slot-   Run record rf64-first-route, sections 5 and 6
                  the macro drove it for nothing, so an LVT select fold cone alone and an LVT copy the head      (macro read path +40.4 ps at global route,
                  would cost the head paths about 14 ps at sign-   payload registers (328 of the 1,024 select    ``fred`` +39.8 ps), and the sign-off of run
                  off.                                             bits are split,                               rf64-first-signoff (heads +50.3 ps, ``fred``
                                                                   ``flow/rf64/read_select.tcl``). The head      +45.3 ps)
                                                                   endpoints are read at placement and at global
                                                                   route. The next lever, one more level of
                                                                   macro clock lead, was not needed.
   P4   minor     A select beside the upper macro's read pins lies A third spare group stands at mid-height in   Spare reach of the floorplan check on the
                  about 28 um from the channel's mouth group and   each pair channel                             placed (19.57 um) and routed (19.63 um)
                  30 um from the north group, over the 25 um       (``flow/rf64/spare_sites.tcl``).              derivative, and the fault case ``middle``, in
                  reach.                                                                                         which the channel groups are lifted into the
                                                                                                                 north band and 13 cells lie farther than 25 um
   ==== ========= ================================================ ============================================= ==============================================

The findings on the first routed layout of ``fred_rf64`` and their cover
are listed below.

.. table:: Findings of the first layout of fred_rf64 and their cover

   ==== ========= ================================================ ============================================= ==============================================
   ID   Severity  Failing case                                     Fix                                           Covered by
   ==== ========= ================================================ ============================================= ==============================================
   N1   major     The flow read 2,220 output paths of the          The cause was found. The router's reading     Run record rf64-port-slack (picks, arrivals,
                  derivative up to 47.7 ps under the sign-off,     took the reference register's early arrival   the traced stages, the second layout at global
                  where ``fred``'s reading is 12 to 32 ps low, and at SS less only the credit of the tree that   route) and the port slack check of the
                  six hold cells on destination 1's egress         it shares with the launching register. The    released layout in run signoff-150 (36,156
                  outputs had no traced cause.                     level now picks the reference as the sign-off port paths, largest gap 0.6 ps, limit
                                                                   does, without the macros' clock pins, and was 2.0 ps)
                                                                   rebuilt from the clock tree. The six cells
                                                                   met their margin and are gone. The AHB
                                                                   outputs take 60, as in ``fred_tall``.
   N2   minor     The power comparison counts every 64-word macro  The release and integration notes state the   Release notes, section 1 (table of ``fred``
                  at the specification's 1.5 mW of full activity,  basis of the macro power beside the figure    against ``fred_rf64`` and the enables of run
                  so the table shows about 26 mW for the smaller   and list the read and write enables per macro signoff-150) and ``make macro-activity``,
                  memories that no measurement gave.               per cycle of both levels on the sustained     which checks that each pair of 64-word macros
                                                                   workload, staging and scoreboard apart. IR    carries the enables of its 128-word macro
                                                                   stays at 1.5 mW a macro.
   ==== ========= ================================================ ============================================= ==============================================
