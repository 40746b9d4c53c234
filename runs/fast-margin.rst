==================================================================
Run fast-margin: setup margin of the routed fred at 889 and 800 ps
==================================================================

The speed grade ``fred_fast`` will be laid out from the frozen RTL with
clk_core at 0.800 ns. Before any trial, the routed ``fred`` of release 1.2
was timed at SS in mode func, and every setup endpoint under +180 ps was
counted by 10 ps bin and by structure, once under the committed constraints
(889 ps) and once under the same constraints moved to the limits of
``fred_fast`` (800 ps). No layout was changed and the sign-off was not run.

1 Method
========

1.1 Files and inputs
--------------------

The layout is the final DEF of the release 1.2 build that run signoff-121
signed off (commit 393ad7c), timed with the SS parasitics that its sign-off
extracted. The timer reads the SS Liberty of the LVT and SLVT cells and the
macro's view, the parasitics before and after the constraints (so that the
port budgets take their reference register on the wires), and times mode
func with ``::clock_tree_built`` set, so that every clock is propagated.
The files of the run are listed below.

.. table:: Files of the run

   ============================== ==================================================
   File                           Use
   ============================== ==================================================
   ``flow/margin_histogram.tcl``  histogram, worst path of each group, failing ends
   ``flow/margin_sdc.py``         func constraints moved from one level's limits to another's
   ``flow/margin.mk``             ``margin`` (both clocks), ``margin-base`` (889 ps),
                                  ``margin-grade`` (800 ps), ``margin-sdc-fault``
   ============================== ==================================================

The run was one make call on 4 threads, which took 15 s. ``MARGIN_DEF`` and
``MARGIN_SPEF`` named links, in a scratch folder outside the checkout, to
the final DEF and the sign-off's SS parasitics of that build
(``build/flow/final/fred.def`` and ``build/signoff-full/parasitics/SS.spef``
in its folder layout). The targets read these files and never make them.

.. code-block:: text

   make margin MARGIN_DEF=<scratch>/fred.def MARGIN_SPEF=<scratch>/SS.spef MARGIN_DIR=<scratch>/margin
   margin: 2158 endpoints under +180 ps, 0 failing, report <scratch>/margin/margin_base.rpt
   <scratch>/margin/grade_func.sdc: 9 values changed, 15 the same, 4 kept
   margin: 5033 endpoints under +180 ps, 56 failing, report <scratch>/margin/margin_grade.rpt

1.2 Constraints at 800 ps
-------------------------

``flow/margin_sdc.py`` copies ``constraints/func.sdc`` and replaces each
clock period, uncertainty, port budget and bound that equals the limit of
``fred`` by the limit of ``fred_fast``. A value that differs from the base
limit, ports that no limit names, a missing clock, a sourced SDC, or the old
period left in any other command stop it. The changed values are listed
below. The hold uncertainty (8 ps), clk_fabric (1667 ps, 50 ps), egress and
credit (580 ps) and AHB-Lite (830 ps) were checked and kept. The scan port
budgets have no limit in mode func, where those ports are false paths, and
were kept as they are.

.. table:: Values changed for 800 ps (ps)

   ========================================== ====== ======
   Constraint                                 889    800
   ========================================== ====== ======
   clk_core period                            889    800
   clk_core setup uncertainty                 26.7   24
   quad ingress input, max                    360    324
   quad ingress output (``qin*_ready``), max  400    360
   ticket input, max                          400    360
   ticket output, max                         400    360
   crossing and reset bounds (3 lines)        889    800
   ========================================== ====== ======

``make margin-sdc-fault`` gave the script five broken copies of the
constraints, and each was refused:

.. code-block:: text

   clock: margin_sdc: no create_clock of clk_core found
   ports: margin_sdc: ports ticket_valid match no limit with input_ns
   budget: margin_sdc: set_output_delay -max on $egress_outputs is 560 in the constraints and 580 in the base limits
   period: margin_sdc: the old period 889 is left in: set_clock_latency 889 [get_ports clk_core]
   sourced: margin_sdc: sourced constraints constraints/func.sdc would pass unchanged
   constraint move failed on every broken copy, as it must

The targets stop when an input is missing or empty (seen with a DEF that
does not exist, exit 2), and the histogram script when a clock is not
propagated or no endpoint lies under the ceiling (seen with a copy of the
constraints without clocks: ``no setup endpoint under +180 ps``, exit 1).

1.3 Groups
----------

Each endpoint (register data pin, macro input pin, clock-gate enable or
output port) is counted once, with its worst path, in the first group whose
startpoint and endpoint names match. The groups and their rules are listed
below.

.. table:: Groups by structure

   ========== =========================================== ==================================================
   Group      Rule (startpoint, endpoint)                 Contents
   ========== =========================================== ==================================================
   gating     any, ``ENA`` of a clock gate                enables of every clock gate
   egress     any, port ``qout*_valid`` or ``qout*_data`` egress outputs
   credit     port ``qout*_credit``, any                  credit inputs
   counters   any, ``u_regs.g_counter[*].g_mapped``       32-bit event counters
   heads      ``u_stage`` or ``u_board``, ``u_release``   staging and scoreboard macros and the scoreboard's
              or ``u_board``                              registers into the head buffers and the scoreboard
   release    ``u_release``, ``dest_enable_q`` or         arbitration, pop, retire and lookup, release to
              ``credit_available``, any                   egress
   ingress    ``u_ingress``, ``u_xbar`` or ``qin*`` at    skid buffers, request, crossbar grant, ready
              either end
   pointers   ``u_stage``, ``u_stage``                    staging queue pointers, room, macro read addresses
   other      the rest                                    the ticket unit and its broadcast to the scoreboards
   ========== =========================================== ==================================================

2 Histograms
============

2.1 At 889 ps
-------------

The endpoints under +180 ps of the committed constraints are counted below
(report ``margin_base.rpt``). Of the 2,158, 50 are macro pins, 8 clock-gate
enables and 516 output ports. The worst, +63.0 ps, is an egress output,
where the sign-off recorded +69.3 ps (a counter) for run signoff-121 (see 4).

.. table:: Setup endpoints by slack at 889 ps, SS, mode func

   ========== ======== ======== ======== ======== ======== ======== ======== ======== ======== =====
   bin (ps)   counters release  heads    ingress  pointers egress   credit   gating   other    all
   ========== ======== ======== ======== ======== ======== ======== ======== ======== ======== =====
   +60        1        .        .        .        .        4        .        .        .        5
   +70        6        .        8        .        1        10       2        .        .        27
   +80        7        2        14       .        4        11       1        1        .        40
   +90        13       1        25       2        10       6        1        .        .        58
   +100       10       3        54       6        9        9        .        1        2        94
   +110       13       3        44       10       8        22       .        1        3        104
   +120       12       5        69       2        1        115      .        .        7        211
   +130       15       24       49       6        .        45       .        2        3        144
   +140       8        42       51       6        .        287      .        1        1        396
   +150       19       50       122      3        .        7        .        1        4        206
   +160       16       86       231      2        .        .        .        .        4        339
   +170       7        179      313      33       .        .        .        1        1        534
   ---------- -------- -------- -------- -------- -------- -------- -------- -------- -------- -----
   endpoints  127      395      980      70       33       516      4        8        25       2158
   worst (ps) +69.3    +80.2    +73.1    +96.0    +78.6    +63.0    +72.4    +86.6    +102.4   +63.0
   ========== ======== ======== ======== ======== ======== ======== ======== ======== ======== =====

2.2 At 800 ps
-------------

The same layout under the constraints of section 1.2 is counted below (report
``margin_grade.rpt``). Every endpoint's slack is its slack at 889 ps less
86.3 ps (89 ps of period less 2.7 ps of uncertainty), except the ticket and
ingress-ready outputs (46.3 ps) and the ingress inputs (50.3 ps), whose
budgets shrink with the period. The 56 endpoints that fail are exactly
those under +86.3 ps at 889 ps.

.. table:: Setup endpoints by slack at 800 ps, SS, mode func

   ========== ======== ======== ======== ======== ======== ======== ======== ======== ======== =====
   bin (ps)   counters release  heads    ingress  pointers egress   credit   gating   other    all
   ========== ======== ======== ======== ======== ======== ======== ======== ======== ======== =====
   -30        .        .        .        .        .        1        .        .        .        1
   -20        4        .        6        .        .        10       1        .        .        21
   -10        9        1        8        .        2        12       2        .        .        34
   +0         7        1        23       2        7        6        1        .        .        47
   +10        11       3        40       3        11       4        .        .        .        72
   +20        13       3        52       11       6        19       .        2        2        108
   +30        14       2        30       4        6        41       .        .        6        103
   +40        11       9        92       3        1        101      .        2        3        222
   +50        14       44       30       7        .        238      .        1        3        337
   +60        15       47       85       5        .        84       .        .        4        240
   +70        17       66       217      2        .        .        .        .        5        307
   +80        9        153      235      15       .        .        .        2        1        415
   +90        9        153      395      78       4        .        .        3        1        643
   +100       18       241      238      14       8        .        .        8        2        529
   +110       10       325      44       17       8        .        .        4        3        411
   +120       11       240      22       60       12       .        .        1        2        348
   +130       7        254      14       98       22       .        .        3        4        402
   +140       14       181      8        86       5        .        .        4        3        301
   +150       20       146      10       41       3        .        .        7        5        232
   +160       4        43       8        72       9        .        .        5        7        148
   +170       7        31       18       28       16       .        .        8        4        112
   ---------- -------- -------- -------- -------- -------- -------- -------- -------- -------- -----
   endpoints  224      1943     1575     546      120      516      4        50       55       5033
   worst (ps) -17.0    -6.1     -13.2    +9.7     -7.7     -23.3    -13.9    +23.3    +23.2    -23.3
   failing    13       1        14       0        2        23       3        0        0        56
   ========== ======== ======== ======== ======== ======== ======== ======== ======== ======== =====

The arbitration loop of the release unit keeps +28.1 ps (head slot to copy
count) and more, and release to egress keeps +54.4 ps. The clock gates see
their clock 93 ps (ticket entry gate, at 889 ps) to 114 ps (ingress request
gate, at 800 ps) before the register or port that launches their enable.

3 Failing paths at 800 ps
=========================

The failing endpoints are summed by group below. The clock arrivals lie
midway between early and late, as the mean arrival of the port budgets
(253.2 ps) does, and an input port launches at that mean.

.. table:: Failing endpoints at 800 ps (ps; means over the failing paths)

   ========= ======= ====== ===== ===== ====== ====== ====== ====== ======= ======
   group     failing worst  TNS   cells LVT ps SLVT % wire % launch capture fanout
   ========= ======= ====== ===== ===== ====== ====== ====== ====== ======= ======
   counters  13      -17.0  -101  20.0  561    16     1      251    251     6
   release   1       -6.1   -6    16.0  500    19     1      251    252     8
   heads     14      -13.2  -107  16.6  278    49     3      221    253     32
   pointers  2       -7.7   -11   18.5  642    3      1      260    260     13
   egress    23      -23.3  -226  2.0   98     2      5      265    253     3
   credit    3       -13.9  -28   4.0   129    0      6      253    252     1
   ========= ======= ====== ===== ===== ====== ====== ====== ====== ======= ======

The worst path of each failing group is described below (clk>q counts from
the late launch clock).

.. table:: Worst path of each failing group at 800 ps (ps)

   ========= ======= ===== ===== ==== ===== ====== ======= ==== === === ====== ==================
   group     slack   cells logic wire clk>q launch capture skew L   SL  fanout fanout cell
   ========= ======= ===== ===== ==== ===== ====== ======= ==== === === ====== ==================
   counters  -17.0   19    677   4    84    255    255     +0   19  0   5      OR3x1_ASAP7_75t_L
   release   -6.1    16    615   4    129   251    252     +1   13  3   8      INVx1_ASAP7_75t_L
   heads     -13.2   16    531   15   240   217    251     +34  8   8   22     INVx4_ASAP7_75t_L
   pointers  -7.7    17    677   6    84    268    268     -0   17  0   10     AND2x4_ASAP7_75t_L
   egress    -23.3   2     105   6    83    250    253     +3   2   0   1      INVx2_ASAP7_75t_L
   credit    -13.9   4     135   9    -     253    252     -1   4   0   1      BUFx2_ASAP7_75t_L
   ========= ======= ===== ===== ==== ===== ====== ======= ==== === === ====== ==================

These paths run from ``count_q[1]`` to ``count_q[31]`` of counter 26, from
an entry slot of ``g_dest[1].u_release`` to the scoreboard's
``result_valid``, from ``rdata_out[54]`` of a staging macro of ``g_dest[0]``
to ``head_oldest[0]``, from ``read_pointer[0][4]`` to ``room[2]`` of
``g_dest[2].u_stage``, from ``qout_data[63]`` to ``qout1_data[63]``, and
from ``qout3_credit`` to ``credit_returned``. Each is printed in full at
the end of the report. The credit path and the start of the lookup path
read as follows.

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
                         580.0  853.7 ^ input external delay
        1    0.7    9.6    2.1  855.8 ^ qout3_credit (in)
        1   12.0   79.4   47.2  903.0 ^ input4891/Y (BUFx2_ASAP7_75t_L)
        1    0.6   13.4   42.3  945.2 ^ _075366_/Y (AND2x2_ASAP7_75t_L)
        1    0.4   15.0   31.2  976.4 ^ hold8290/Y (HB2xp67_ASAP7_75t_L)
        1    0.6   15.6   23.2  999.7 ^ hold8779/Y (HB1xp67_ASAP7_75t_L)
                                -13.9   slack (VIOLATED)

        9   14.1  137.8  129.0  400.4 v g_dest[1].u_release.g_queue[1].g_entry[1].slot[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        8    5.0   93.7   67.0  467.4 ^ _064793_/Y (INVx1_ASAP7_75t_L)
                                 -6.1   slack (VIOLATED)

At SS the kit's SLVT cells are 15 to 20% faster than their LVT twins
(INVx1, BUFx2, AND2x2, OR3x1, AO32x1 and AO221x1, middle entry of each delay
table), so swapping every LVT cell of a path gains about a sixth of its LVT
time. The lever for each group is given below.

.. table:: Lever of each failing group

   ========= =============================== ==============================================================
   group     Lever                           Reason from the path
   ========= =============================== ==============================================================
   counters  synthesis structure             A ripple of 19 LVT OR, NOR and NAND cells (the incrementer's
                                             carry) takes 677 ps against 4 ps of wire. Launch and capture
                                             sit behind one clock gate (skew 0), and no fanout exceeds 6.
   heads     Vt swap and sizing              The macro's 240 ps access is fixed, and its clock already
                                             leads the heads by 32 to 34 ps. A later head leaf costs hold.
                                             Half the cells are SLVT and the other half take 278 ps, with
                                             select nets of fanout 22 to 32 on INVx4.
   release   sizing                          One lookup path. An x1 slot register drives 9 loads and 14 fF
                                             (129 ps to QN), then an INVx1 drives 8. Wire takes 1%, and
                                             launch and capture sit on one branch (skew +1).
   pointers  Vt swap and sizing              Room from a queue pointer runs through 17 to 18 cells, nearly
                                             all LVT (642 ps), with 1% of wire and skew 0. One AND2x4
                                             drives 10 loads at 76 ps of slew.
   egress    port-register clock leaf and    Two LVT port cells take 105 ps (BUFx2 into 10 fF, INVx2)
             port-cell sizing                after 83 ps of clock to output. The failing qout3 data
                                             registers launch 17 ps after the mean and those of qout0 and
                                             qout1 at it, so only sizing serves the latter. At sign-off
                                             none of them fail (see 4).
   credit    Vt swap and sizing of the port  Four LVT cells take 135 ps. The port buffer drives 12 fF to
             cells, register by the pin      a far gate (47 ps), and two hold cells add 54 ps. Capture is
                                             at the mean (skew -1), so a later leaf would be paid back in
                                             hold cells.
   ========= =============================== ==============================================================

Placement density in the release regions is not a lever for any of them.
Wire delay takes at most 5% of a failing register path and 14% of a port
path (``qout3_data[127]``), and the loads that cost most (the slot
register's 14 fF and the credit port buffer's 12 fF) are single nets that
sizing or the register's place serves.

4 Against the sign-off
======================

The 2,158 endpoints of 2.1 were joined by name, outside the flow, with the
endpoint slacks of the sign-off's SS func timing of run signoff-121. The
sign-off reads the counters and credit inputs within 1 ps of this timer and
the other register paths the same or up to 23 ps higher. It reads the egress
outputs 25 to 29 ps higher, because for an output budget it takes the
reference register's late clock arrival where the flow's timer takes the
early one with reconvergence credit (run flow-port-slack). The last two
columns move each sign-off slack by the same shift as in 2.2.

.. table:: Sign-off slack less this timer's at 889 ps, and the sign-off's estimate at 800 ps (ps)

   ========= ========== ====== ====== ====== ================ ==============
   group     endpoints  mean   least  most   failing at 800   worst at 800
   ========= ========== ====== ====== ====== ================ ==============
   counters  127        +0.1   +0.0   +0.6   13               -17.0
   release   395        +4.7   -0.1   +17.6  1                -5.2
   heads     980        +1.1   -0.1   +13.8  13               -9.6
   ingress   70         +4.3   +0.0   +14.2  0                +13.6
   pointers  33         +8.4   +4.7   +12.9  0                +3.3
   egress    516        +27.2  +25.0  +29.4  0                +6.0
   credit    4          -0.9   -0.9   -0.8   3                -14.8
   gating    8          +1.2   -1.0   +6.0   0                +27.2
   other     25         +1.9   -1.0   +22.7  0                +26.5
   ========= ========== ====== ====== ====== ================ ==============

By the sign-off's reading, 30 endpoints would fail at 800 ps on this layout:
the counters, the heads, the credit inputs and one lookup path.

5 Not covered
=============

* Hold was not timed at either clock, so the hold cells that a leaf move
  or a swap would add are not counted.
* Only SS and mode func were timed; FF, TT and mode scan were not.
* The 800 ps figures are those of the layout built for 889 ps. A layout
  synthesized, clocked and repaired for 800 ps will differ, and no lever was
  tried.
* The SLVT share, leakage and area that the levers cost were not estimated.
* Each endpoint counts with one path, its worst, so a second path to an
  endpoint that would still fail after a lever is not shown.
* The cause of the differences of up to 23 ps on register paths between
  this timer and the sign-off was not traced.
