==========================================================================
Run release-121-causes: port skew, IR drop and hold cells of release 1.2
==========================================================================

1 Runs
======

Three figures of ``fred`` moved between release 1.1 (run signoff-111) and
release 1.2 (run signoff-121), although the only change to the flow was the
84 spare groups of ``flow/spares.tcl``. The port-register skew of mode func
at SS rose from 10.3 to 17.1 ps, the static IR drop from 0.89% to 1.03%, and
the hold cells moved from data inputs (2,508 to 2,045) to macro inputs (0 to
292) and logic (220 to 391). The causes were traced on the layouts of both
releases, and one fix was tried at global route.

The runs are listed below. Every flow run used the 8 threads that the flow
sets.

.. table:: Runs

   ================== ===========================================================
   Run                What was run
   ================== ===========================================================
   causes-110         ``make final`` of commit ae9ba22 in a build folder of its
                      own (4 min 36 s), then ``signoff run signoff/fred.toml
                      --only clocks,ir -j 8`` on it (15 min 39 s)
   causes-121         the layouts, reports and sign-off output of run
                      signoff-121, read as they were built
   causes-leaf        1.2 flow with the spare flops left out of the macros'
                      choice of leaf, from the clock tree to global route
   causes-lead2       as causes-leaf, with a branch buffer for the macro
                      buffers of each tree net, rebuilt from synthesis
   causes-branch      the committed flow change (section 5), rebuilt from
                      synthesis to global route
   ================== ===========================================================

Run causes-110 repeats release 1.1. Its flow gave +63.8 ps setup and
+12.3 ps hold at the finish stage, and the sign-off gave a skew of 10.349 ps
(``u_regs.g_counter[19].g_mapped.event_q``) and an IR drop of 0.894%, all as
in run signoff-111. The placed layout of causes-branch is identical to that of
run signoff-121 (its DEF compares equal), so the differences come from the
clock tree stage on.

The skew figures below come from ``flow/port_skew.tcl`` (``make port-skew``
on the routed layout, ``make global-route-reports`` at global route). It
takes as port registers those that a timed path of mode func joins to a port
other than the resets and scan inputs, and measures each one against the mean
arrival of every register of its clock, as the sign-off's clocks check does.
On the routed layout of run signoff-121 it finds the same 1,649 registers and
gives 17.2 ps at ``g_dest[3].u_egress.qout_data[76]``, against 17.14 ps at
the same register in the sign-off, and 10.3 ps for release 1.1.

2 Port-register skew
====================

In release 1.1 the worst port register was an event counter of ``u_regs``,
10.3 ps early. In release 1.2 all 128 ``qout3_data`` registers of
``g_dest[3].u_egress`` are late, as listed below (sign-off sinks of mode func
at SS, against the mean of all clk_core registers).

.. table:: Clock arrival against the mean, func SS

   ======================================== ================ ================
   Registers                                Release 1.1      Release 1.2
   ======================================== ================ ================
   ``g_dest[3].u_egress.qout_data`` (128)   -10.1 to -3.1 ps +14.6 to +17.1 ps
   ``g_dest[2].u_egress.qout_data`` (128)   -6.7 to -4.2 ps  -7.9 to -3.2 ps
   mean of all clk_core registers           266.9 ps         253.4 ps
   ======================================== ================ ================

These registers sit behind the clock gate ``g_dest[3].u_egress.u_data_gate``.
In release 1.2 the gate hangs on ``clknet_leaf_8_clk_core``, which also
carries 9 of the 20 macro clock buffers (BUFx16f). The flow hangs those
buffers on the tree after the tree builder has balanced it, so their load is
never balanced. The net reaches 62 fF and a slew of 69 ps, and the gate's
delay grows from 34 to 53 ps (flow timer, func SS, extracted wires).

.. code-block:: text

   release 1.1  clkbuf_leaf_10_clk_core/Y   fanout 3   19.7 fF  25.2 ps slew   185.1
                g_dest[3].u_egress.u_data_gate.u_cell/GCLK       33.9 ps        219.0
                g_dest[3].u_egress.qout_data[76]$_DFF_P_/CLK                    280.3
   release 1.2  clkbuf_leaf_8_clk_core/Y    fanout 17  62.4 fF  68.9 ps slew   167.7
                g_dest[3].u_egress.u_data_gate.u_cell/GCLK       52.8 ps        220.5
                g_dest[3].u_egress.qout_data[76]$_DFF_P_/CLK                    293.0

The macro buffers gathered on that net because of the spare flops. Each
macro buffer hangs ``macro_clock_lead`` levels above the plain leaf nearest
the macro's clock pins. In release 1.1 the nearest plain leaves of the 16
stage macros served working registers 47 to 66 um to the south. In release
1.2 the spare flops of the north band and the channel mouths form leaves of
their own beside the stage macros (``clkbuf_leaf_33``, ``34``, ``108`` and
``109``, with 7 to 14 spare flops each and nothing else). Those leaves were
taken, and their ancestors gathered 8 macro buffers on
``clknet_leaf_0_clk_core`` and 9 on ``clknet_leaf_8_clk_core``, against 4 to
6 on each of four nets in release 1.1. The spare flops share no leaf with the
late port registers, and their own arrival lies 0.9 ps above the mean, so
they do not move the mean by themselves.

3 Static IR drop
================

The worst points of both releases are macro clock buffers, or the leaf
buffer that drives them, at the ends of row segments beside a macro, as
listed below (sign-off ir check, run causes-110 for release 1.1 and run
signoff-121 for release 1.2).

.. table:: Worst static drop by supply

   ====== ======= ========================== ============== ======= ========================== ==============
   Net    1.1     Cell                       At (um)        1.2     Cell                       At (um)
   ====== ======= ========================== ============== ======= ========================== ==============
   VDD    0.855%  ``macro_clock_4``          41.09, 128.79  1.031%  ``macro_clock_4``          41.09, 129.33
   VSS    0.894%  ``macro_clock_16``         182.57, 129.06 0.988%  ``clkbuf_leaf_8_clk_core`` 182.68, 106.38
   ====== ======= ========================== ============== ======= ========================== ==============

The VDD point of release 1.2 is the same buffer, ``macro_clock_4`` of
``g_dest[0].u_stage.u_ram_p1_lo``, placed two rows higher at the west end of
its row segment, and drawing 42.7 uW against 40.7 uW (the slower input slew
of the 8-buffer net). The VSS point of release 1.2 is the BUFx12f that drives
the 9 macro buffers of section 2 (44.5 uW). The 14 spare cells in the 12 um square
around the VDD point draw 2.8 uW of the 141 uW there, so the groups' own current is
not the cause. The rise therefore follows the macro buffers: where they hang
on the tree, what they draw, and where the legalizer put them beside the
macros.

4 Hold cells
============

The hold report (``make hold-report``) now also counts the cells by the unit
of the launching and capturing register, macro or port of the worst hold
path through each cell. The totals by load of both routed layouts are listed
below, then the unit pairs that changed most.

.. table:: Hold cells by load, routed layouts

   ============ ============ ============
   Load         Release 1.1  Release 1.2
   ============ ============ ============
   scan         753          805
   data         2,508        2,045
   macro        0            292
   logic        220          391
   total        3,481        3,533
   ============ ============ ============

.. table:: Hold cells by unit pair, routed layouts

   ================================================ ============ ============
   Launch, capture, load                            Release 1.1  Release 1.2
   ================================================ ============ ============
   port, ``g_src[0..3].u_ingress``, data            1,564        1,242
   port, ``g_src[0..3].u_ingress``, logic           120          311
   ``g_src[3].u_ingress`` within, data              225          122
   ``g_dest[0..2].u_stage`` within, macro           0            286
   ``g_dest[2].u_board`` within, macro              0            6
   ``g_dest[1..3].u_egress``, port, logic           50           0
   spare flops to or from any unit, scan            0            53
   ================================================ ============ ============

The macro cells lie on the write pins of the stage macros of ``g_dest[0]`` to
``g_dest[2]``. The macro clock buffers of section 2 come out late, so the
write registers of ``u_stage`` launch ahead of the macro's clock and the
50 ps hold of its write pins needs delay. The worst path into
``g_dest[1].u_stage.u_ram_p0_lo`` at func FF shows it.

.. code-block:: text

   release 1.1  launch held_data[29]/CLK 162.5   macro_clock_7 33.1   wclk 142.6   slack +41.0 with no hold cell
   release 1.2  launch held_data[17]/CLK 149.0   macro_clock_7 58.1   wclk 170.8   slack +13.7 after hold7244

The cells on data and logic inputs moved mostly on the port paths into the
ingress units, where hold repair put 191 more cells ahead of logic and 322
fewer at D pins, and on the internal paths of ``g_src[3].u_ingress``. The
output cells of the ``qout2`` and ``qout3`` egress registers went with the
later clock of section 2.

5 Fix at global route
=====================

The flow change (``flow/clock_tree.tcl``, ``flow/settings.tcl``) does two
things. Spare flops no longer take part in the choice of the leaf above which
a macro buffer hangs. The macro buffers that hang from one tree net share a
branch buffer (BUFx16f, at their centre), so the net balanced by the tree
builder takes one input more and not several, and the lead rises from two to
three levels to give back the branch buffer's delay. Spare cells are not
moved, and the floorplan check passed on the global-route layout of run
causes-branch (84 groups, 1,176 spare cells, farthest cell 20.47 um from a
group, as on release 1.2).

The figures at global route are listed below, all on the router's estimate
from ``make global-route-reports`` and the flow's own reports.

.. table:: Figures at global route

   =============================== ========== ========== =========== ============ =============
   Figure                          1.1        1.2        causes-leaf causes-lead2 causes-branch
   =============================== ========== ========== =========== ============ =============
   Port-register skew, func SS     13.9 ps    20.7 ps    21.9 ps     15.4 ps      9.9 ps
   Port-register skew, func FF     9.4 ps     13.0 ps    16.0 ps     11.9 ps      9.6 ps
   Macro buffers on one tree net   6          9          7           1            1
   Hold cells, scan                315        303        304         302          295
   Hold cells, data                2,100      1,774      1,870       1,928        1,717
   Hold cells, macro               0          248        209         181          77
   Hold cells, logic               151        383        316         362          444
   Hold cells, total               2,566      2,708      2,699       2,773        2,533
   Setup, func SS                  +57.4 ps   +55.2 ps   +26.3 ps    +59.0 ps     +25.6 ps
   Hold, worst scene               +10.0 ps   +10.0 ps   +10.0 ps    +10.0 ps     +10.0 ps
   Design area                     16,361 um2 16,502 um2 16,486 um2  16,510 um2   16,462 um2
   Global-route wire               564,765 um 569,651 um 568,634 um  568,815 um   568,133 um
   =============================== ========== ========== =========== ============ =============

In causes-leaf the macro buffers spread over five nets, but the four on
``clknet_leaf_18_clk_core`` made ``u_ticket`` and ``g_dest[1].u_egress`` late
instead, so the skew did not fall. Only the branch buffer keeps the macro
load off the balanced tree. In causes-branch ``clknet_leaf_8_clk_core``
carries 8 loads and 27 fF, and ``qout3_data[76]`` is clocked at 294.1 ps
against 316.9 ps in release 1.2 (func SS, same estimate). The worst port
register is now a skid register of ``g_src[1].u_ingress``, 9.9 ps late.

The change costs three BUFx16f (about 22 to 33 uW each at the estimate),
and with 175 fewer hold cells the area falls by 40 um2 in all. Setup at
global route fell to +25.6 ps on the 32-bit event counters of ``u_regs``.
Their clocks did not move (``g_counter[8]`` launches at 286.9 ps against
289.9 ps), but the data path is 74 ps longer than in release 1.2, where it
had +102.8 ps. Global route repair only works below a 5 ps margin and left
them as placed. Run causes-lead2, which differs from causes-branch only in
the lead, gave +59.0 ps, so the loss is taken as the known swing of these
counters with placement and repair (runs spares-first, section 3, and
scan-order), not as a cost of the clocks. It is still a risk until the
routed layout is signed off.

Any change of ``flow/settings.tcl`` redoes every stage. The flow then takes
about 5 minutes to the final layout, and ``make signoff`` of the three
levels took 3,915 s at release 1.2 (run signoff-121).

6 Not established
=================

The following was not established or not run.

- The IR drop of the fix. The flow gives no IR estimate before the sign-off,
  and the sign-off's ir check needs the routed layout's power, so no run was
  made. The branch buffer ``macro_branch_0`` lies at (40.88, 123.39), 6 um
  from the worst VDD point of release 1.2, while ``macro_clock_4`` there
  draws 9% less at the estimate. Whether the drop rises or falls there is
  open.
- Why ``macro_clock_4`` was legalized two rows higher in release 1.2, and how
  much of the 1.23 mV rise comes from the row and how much from its 5% more
  power.
- Why hold repair put more cells ahead of logic on the ingress port paths in
  release 1.2. The ingress registers lie 0.3 ps before the mean at func FF in
  release 1.2 against 3.3 ps in release 1.1.
- The routed figures of the fix: setup, hold, skew and IR after detailed
  route and sign-off, and its effect on the ECO and metal-change levels,
  whose routes start from this layout. Nothing was routed past global route.
- Why the mean clock arrival of release 1.2 lies 13.5 ps below that of
  release 1.1.
