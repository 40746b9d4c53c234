===================================================================
Run rf64-first-signoff: first routed layout of fred_rf64 signed off
===================================================================

The first layout of ``fred_rf64`` (run rf64-first-route) was routed and
finished without a change at commit e35ff16 and signed off in both modes
with ``make signoff-run-fred_rf64`` (8 threads). The first whole run
passed every check but the record (``runs/signoff.csv`` held no row for
the level), so the run was made again with ``--record``. Both runs read the
same layout, and every figure of the second equals the first's. The
level's own checks followed. ``fred`` is release 1.4 (run signoff-140).

1 Route and finish
==================

Detailed routing ended with no router or antenna violation. The flow's own
reading of the finished layout was +30.7 ps of setup and +12.2 ps of hold.
The GDS merge wrote 186 cells.

2 Sign-off
==========

The verdict of the second run (19 min 17 s):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 431 s
   PASS  clocks       16 of 16 items passed, 1110 s
   PASS  ir           2 of 2 items passed, 813 s
   PASS  drc          3 of 3 items passed, 1070 s
   PASS  mutants      2 of 2 items passed, 1140 s
           note: survivor 20 (all): rtl/fred_release.sv:456: bit 1 of a constant inverted in 'entry_valid[q]', in the logic of g_dest[3].u_release.empty (Yosys's $memrd_v2, pin ADDR, bit 1 of 2)
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fred_rf64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first run ended ``SIGNOFF FAIL`` on its record alone:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fred_rf64: run once with --record, and commit it

The worst paths of the sign-off:

.. code-block:: text

   setup/func/SS        0.030714 ns, u_regs.g_counter[0].g_mapped.count_q[0]$_DFF_P_/QN to u_regs.g_counter[0].g_mapped.count_q[31]$_DFF_P_/D
   output_setup/func/SS 0.082318 ns, g_dest[3].u_egress.qout_data[74]$_DFF_P_/QN to qout3_data[74]
   hold/func/SS         0.030129 ns, g_dest[3].u_board.result_slot[2]$_DFF_P_/QN to g_dest[3].u_release.head_slot[0][1]$_DFF_P_/SI
   hold/func/FF         0.012159 ns, spare_c56_flop1/QN to spare_c56_flop0/SI
   output_hold/func/FF  0.039604 ns, u_bridge.rdata[18]$_DFF_P_/QN to hrdata[18]
   drop/VDD             1.2921 % (at most 2), 9.04 mV at macro_branch_4 (182.628, 119.07)
   drop/VSS             1.174 % (at most 2), 8.22 mV at macro_branch_4 (182.628, 119.34)

The bench figures equal ``fred``'s: 3.861 quads per cycle and 7 cycles of
idle latency. The mutant draw of the derivative kills 96.7% of its mutants.
Its one survivor is the survivor of ``fred``'s draw in the same line of
``fred_release``, an unchanged file.

3 Project checks
================

.. table:: Checks of the routed layout

   ============================ ======== =====================================================
   Check                        Result   Figures
   ============================ ======== =====================================================
   routed floorplan and spares  pass     0 faults, 36 ``fakeregfile_64x64``, 98 spare groups,
                                         farthest cell 19.63 um from a group
   scan shift, 16 chains        pass     890 to 891 flops a chain, 42,818 bits compared
   hold cells by load           report   2,770 cells (808 scan, 1,241 data, 715 logic,
                                         6 port)
   bump map                     pass     the configuration's map is that of the M9 straps
   port slack against sign-off  fail     2,220 of 36,152 port paths differ by more than
                                         2.0 ps, up to 47.7 ps
   four-state run               see      run record rf64-bench
   ============================ ======== =====================================================

The port slack check fails on the output paths alone. Every input path
agrees within 0.5 ps, and every one of the 2,220 paths over the limit is an
output that the flow reads lower than the sign-off does (for example
``qout3_data[74]`` at SS, 45.0 ps against 82.3 ps). This is ``fred``'s own
port reading (the flow's reference pin, ``port_reference pin``), which the
derivative takes unchanged and which reads outputs 12 to 32 ps low on
``fred`` as well (run records flow-port-slack and fast-port-slack). The flow is
therefore pessimistic on these paths, and no sign-off item is missed. The
level runs this check because ``fred_fast`` and ``fred_tall`` run it, and
it stays a listed miss until the port reading of the derivative is
decided in its closure. The six port hold cells sit on egress outputs of
destination 1. Their cause was not traced.

4 Figures against fred
======================

The tables were written by ``make rf64-figures
FRED_FIGURES=<release 1.4 build>`` (``flow/rf64/layout_figures.py``) from
the reports of both sign-offs, the hold reports, the routed floorplan checks
and the setup histograms by structure of both routed layouts on their own SS
parasitics (``make rf64-margin`` here, run tall-signoff for ``fred``).
``make rf64-figures-fault`` gives it a hold report without its port line,
and it stops, as it must.

.. table:: Size and wire

   ======================= ======= =========
   Figure                  fred    fred_rf64
   ======================= ======= =========
   cells after synthesis   57,045  58,837
   cells, routed           67,117  71,767
   cell area (um2)         10,677  11,096
   macro area (um2)        5,618   8,427
   die area (um2)          31,516  37,497
   utilization, routed (%) 55.1    55.4
   SLVT share (%)          4.0     4.4
   wire (um)               579,531 683,177
   wire on M2 (um)         76,215  78,053
   wire on M3 (um)         142,101 161,875
   wire on M4 (um)         116,922 125,496
   wire on M5 (um)         103,974 122,609
   wire on M6 (um)         92,357  110,314
   wire on M7 (um)         47,962  84,830
   ======================= ======= =========

.. table:: Timing and clocks

   ================================ ====== =========
   Figure                           fred   fred_rf64
   ================================ ====== =========
   setup, func SS (ps)              +37.2  +30.7
   hold, every scene (ps)           +12.2  +12.2
   setup of counters (ps)           +37.1  +30.7
   setup of release (ps)            +68.2  +53.4
   setup of heads (ps)              +45.3  +50.3
   setup of ingress (ps)            +88.3  +78.8
   setup of pointers (ps)           +47.6  +62.5
   setup of egress (ps)             +67.3  +47.1
   setup of credit (ps)             +66.0  +59.4
   setup of gating (ps)             +110.4 +94.3
   setup of other (ps)              +90.1  +88.9
   port-register skew, func SS (ps) 7.0    10.4
   clock-pin slew, TT (ps)          43.5   43.8
   clock latency (ps)               283.0  296.4
   ================================ ====== =========

.. table:: Hold cells by load

   ================= ===== =========
   Figure            fred  fred_rf64
   ================= ===== =========
   hold cells, all   3,386 2,770
   hold cells, scan  812   808
   hold cells, data  2,017 1,241
   hold cells, macro 106   0
   hold cells, logic 451   715
   hold cells, port  0     6
   ================= ===== =========

.. table:: Power and supply drop

   ================ ===== =========
   Figure           fred  fred_rf64
   ================ ===== =========
   total at TT (mW) 53.81 82.17
   macros (mW)      32.84 58.75
   clock tree (mW)  6.25  7.15
   leakage (mW)     2.74  4.81
   drop VDD (%)     0.96  1.29
   drop VSS (%)     0.85  1.17
   ================ ===== =========

The read paths on the routed layout, from the same histogram of the
derivative (worst setup slack of the head endpoints by the start of their
path):

.. table:: Head paths by start, routed (ps)

   ========================== ========= ======= ===================
   Start                      fred_rf64 fred    Heads under +100 ps
   ========================== ========= ======= ===================
   staging macro              +54.1     +45.3   41 (fred 30)
   select register            +58.3     none    20
   scoreboard macro           +50.7     +65.6   6 (fred 7)
   other registers            +50.3     +48.0   40 (fred 38)
   ========================== ========= ======= ===================

The split select keeps the heads above ``fred``'s margin, and the select
registers' paths, the limiter at global route, read 29 ps better once
routed and extracted. The macro lead of the plan's next lever was not needed. The
derivative's worst setup path is the event counter that limits ``fred``.

The routed layout is ``doc/images/rf64_routed.png``:

.. image:: ../doc/images/rf64_routed.png

5 Released levels
=================

The derivative changed files that build the released levels: the macro
derates of ``constraints/func.sdc`` and ``constraints/scan.sdc`` now name
every register file (``*/fakeregfile_*``), the Makefile passes the grade to
the kit lists of the equivalence reference and the GDS merge, and
``flow/fast.mk`` writes a level's design file only where it lies in the
level's build. None of these should move a layout, which was shown by
building every released layout from a clean clone of commit d213c8d into
an empty build folder (``make signoff-inputs``, 21 min 34 s) and comparing
the results with the build of run signoff-140:

.. table:: Released layouts rebuilt at d213c8d against run signoff-140

   ============ ============================ ============================
   Level        Final DEF and netlist        Synthesized netlist
   ============ ============================ ============================
   fred         byte-identical               byte-identical
   fred_eco     byte-identical               byte-identical
   fred_metal   byte-identical               byte-identical
   fred_fast    byte-identical               byte-identical
   fred_tall    byte-identical               byte-identical
   ============ ============================ ============================

The GDS files have the same size and differ only in the dates of their
library and structure records, as they do between any two runs: with those
dates set to zero, every record of all five is equal. The commits after
d213c8d add the derivative's targets, checks and documents, and change no
file that builds these levels. No sign-off of the five levels was run here.

6 Misses and not covered
========================

* The port slack check fails on the outputs, as section 3 says. It is not
  a sign-off item, so ``signoff/pending`` holds no row for it.
* No sign-off item was missed, so ``signoff/pending`` keeps its two rows
  of the other levels.
* The histograms of ``fred`` come from its release build, timed by the
  same script at the same corner.
