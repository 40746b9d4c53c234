========================================================
Run tall-signoff: first routed layouts of fred_tall
========================================================

The first floorplan of ``fred_tall`` (run tall-first-route) was routed in
detail and signed off twice, at two commits. Both layouts passed the
sign-off at the first try, so no lever of closure (density caps, band
order, sizing or SLVT on failing cones, an ECO stage) was used. The first
layout failed one project check, the agreement of the flow's port slack
with the sign-off's, by 0.4 ps. Its cause and fix are given here, with the
second layout, which passed every check of the level. The delay cells on
its AHB outputs are traced in section 4.

1 Runs
======

Both layouts were built by ``make tall-layout`` in the working build at 8
threads, each followed by ``make signoff-fred_tall`` (the level's sign-off
and its own checks). The runs are listed below.

.. table:: Layouts and sign-off runs

   ======== ======== ======================================= ================================================
   Layout   Commit   Sign-off                                Project checks
   ======== ======== ======================================= ================================================
   first    e4dda3f  SIGNOFF PASS, 28 passed (1,168 s)       all passed but ``tall-port-slack`` (2.4 ps gap)
   second   6f0b38d  SIGNOFF PASS, 28 passed (1,267 s)       all passed, port slack within 0.8 ps
   ======== ======== ======================================= ================================================

The figures of both layouts are listed below, from the sign-off's report
and the level's checks.

.. table:: Figures of the two layouts

   ============================ ============ ============
   Figure                       first        second
   ============================ ============ ============
   Setup, func SS (sign-off)    +59.0 ps     +68.6 ps
   Hold, worst (sign-off)       +12.1 ps     +12.3 ps
   Setup, flow after finish     +58.6 ps     +68.6 ps
   Hold, flow after finish      +12.2 ps     +12.3 ps
   Cell area                    10,657 um2   10,669 um2
   Wire length                  600,549 um   601,140 um
   Power at TT                  53.63 mW     53.61 mW
   Hold cells (HB)              2,967        2,958
   Port paths, largest gap      2.4 ps       0.8 ps
   ============================ ============ ============

2 Cause of the port-slack gap
=============================

On the first layout every port path of ``clk_core`` read 2.0 to 2.4 ps
apart from the sign-off at SS, inputs better and outputs worse, while FF
and ``clk_fabric`` agreed within 0.3 ps. Such a uniform offset comes from
the reference register, whose late arrival every SS port budget counts
from. The flow and the sign-off had picked different registers:

.. code-block:: text

   flow      g_dest[3].u_release.copy_ptr[1][0][1]$_DFFE_PP_/CLK   late 282.71 ps
   sign-off  u_regs.g_counter[25].g_mapped.count_q[8]$_DFF_P_/CLK   late 284.70 ps (flow's timer)

Both lie within 0.1 ps of the mean arrival (midway between early and late,
262.59 and 262.68 ps), but their late arrivals differ by 2.0 ps. The flow
took its registers from the helper that the sign-off's SDC file gives the
router, which counted 14,129 clock pins of ``clk_core``. The sign-off's
clock check counts 14,109. The 20 more are the clock pins of the 20 macros,
which the helper's macro test does not see in the router and which the
sign-off leaves out. They are clocked three levels ahead of the registers,
so they pulled the flow's mean down by 0.08 ps, enough to change the pick.

3 Fix
=====

A level setting, ``port_reference_macros``, now decides whether the
macros' clock pins count among the registers whose mean picks the
reference. ``fred_tall`` sets it to 0 (``flow/levels/fred_tall.tcl``), and
``flow/common.tcl`` then drops every pin of a block master before it takes
the mean. ``fred_fast`` keeps 1, the reading it was released with, so that
its layout stays as released. Its port slack agreed with the sign-off's
within 0.4 ps in run fast-port-slack.

On the first layout, read again with the fix, the flow counts 14,109 pins
and its SS mean is 262.66 ps, against the sign-off's 262.6 ps. It picks
``g_dest[3].u_release.g_queue[0].g_entry[0].record[1]`` (late 283.54 ps),
and the largest gap falls to 1.6 ps. The pick still differs from the
sign-off's, because dozens of registers lie within 0.1 ps of the mean and
the two timers' means differ by a few hundredths of a ps. The remaining
gap is that of the late arrivals of the two picks, which the second layout
brings to 0.8 ps.

.. code-block:: text

   make tall-port-slack, second layout
   35984 port paths compared, largest gap 0.8 ps, limit 2.0 ps

4 Delay cells on the AHB outputs
================================

The released layout of ``fred_tall`` (run signoff-140) carries 59 delay
cells on port pins, where ``fred`` carries none. They have the cause that
run record fast-port-slack, section 6, gives for the 67 port cells of
``fred_fast``. The hold repair pads the AHB outputs, which already meet hold
at every scene, and it does so only where output hold is read as the plain
delay of ``port_reference signoff``. Output hold delays kept on their
reference pin, the fix planned in that record, leave them without cells. No
flow script, constraint or layout was changed.

4.1 Method
----------

The delay cells behind each port were listed from the databases of the
release build at each stage, followed through chains of delay cells to the
pin they serve as the hold report follows them. The global route stage was
then run again from the release build's clock-tree database, in a clone of
commit 71d6dd9 with a build folder of its own, at the level's 8 threads. A
script outside the checkout runs the commands of the stage and reads the
worst hold of the 34 AHB outputs, and the delay cells behind them, before
and after each repair. Under the level's reading the database it wrote is
byte-identical to the release build's. Three further runs changed one thing
each:

* ``port_reference pin`` in a trial file (the router's own reading),
* output hold delays kept on the sign-off's reference register at FF as
  their reference pin, the rest as the level reads it,
* the hold repair with its padding of ends that meet the margin turned off.

The detailed route stage was run the same way from the release build's
global-route database up to its hold repair, under the level's reading, the
router's own and the output hold delays on their reference pin. Each run
took under 100 s.

4.2 Ports and stages
--------------------

The 59 cells serve the 34 AHB outputs (``hrdata[31:0]``, ``hreadyout``,
``hresp``), 55 of them behind ``u_bridge`` and 4 behind ``u_ahb`` in the
hold report. No ``qin*``, ``qout*``, ``tkt_*`` or ``scan_*`` port carries
one. They are counted below by stage.

.. table:: Delay cells on the AHB outputs of the release build

   ================== ======= =======
   Stage              Cells   Ports
   ================== ======= =======
   Clock tree         0       0
   Global route       57      34
   Detailed route     59      34
   Finish             59      34
   ================== ======= =======

Twenty-three outputs end in two delay cells, ten in one (``hrdata[11]``,
``hrdata[14]``, ``hrdata[17]``, ``hrdata[20]`` to ``hrdata[22]``,
``hrdata[24]`` to ``hrdata[26]`` and ``hreadyout``) and ``hresp`` in three.
In ``hrdata[18]`` and ``hresp`` the port buffer itself was sized to a delay
cell. The hold repair of the global route stage placed 57. That of the
detailed route stage added the other two on ``hresp``, whose hold it read
at +97.0 ps at FF and +298.9 ps at SS on the extracted wires, against its
margin of 10 ps. In ``fred_fast`` every port cell came from the global route
stage.

4.3 Hold before the repair
--------------------------

Before its hold repair the global route stage read the AHB outputs as
listed below, from the same clock-tree database under each reading. The
func and scan scenes read alike, and the stage's margin is 10 ps. The last
column counts the delay cells that the stage's hold repair inserted over
the whole layout.

.. table:: AHB output hold at global route, worst of 34 ports (ps)

   ========================== ========= ========= ========= ========= ======== ========
   Reading                    FF before FF after  SS before SS after  Cells on Cells
                                                                      AHB      inserted
   ========================== ========= ========= ========= ========= ======== ========
   Level's (``signoff``)      +40.5     +99.9     +187.2    +302.1    57       932
   Router's own (``pin``)     +31.2     +31.2     +68.2     +68.2     0        856
   Output hold on ref. pin    +39.0     +39.0     +83.1     +83.1     0        866
   Level's, no padding        +40.5     +40.5     +187.2    +187.2    0        338
   ========================== ========= ========= ========= ========= ======== ========

No reading puts an AHB output within 21 ps of the margin, so no hold check
asked for the cells. The repair pads ends that meet its margin as well, and
it reached the AHB outputs only under the plain output hold delay. With the
padding turned off they kept +40.5 ps. The two cells of ``hresp`` from the
detailed route stage follow the same rule: with the output hold delays on
their reference pin, or under the router's own reading, that stage placed
none on any AHB output. As in ``fred_fast``, the visible difference is that
the plain delay reads output hold at SS with the FF arrival of the reference
register, 158.41 ps, against an SS clock arrival of 260 ps at the launching
register. Why that draws the padding was not found in either level.

The report lines below show ``hrdata[0]`` before the hold repair of the
global route stage.

.. code-block:: text

   global route, before hold repair, ff_func
    158.30  158.30   clock network delay (propagated)
     29.20  187.50 v u_bridge.rdata[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      5.45  192.94 ^ _062627_/Y (INVx1_ASAP7_75t_L)
     14.16  207.11 ^ output5501/Y (BUFx2_ASAP7_75t_L)
      0.61  207.72 ^ hrdata[0] (out)
    158.41  166.41   output external delay
             41.32   slack (MET)

   global route, before hold repair, ss_func
    260.00  260.00   clock network delay (propagated)
     57.28  317.28 ^ u_bridge.rdata[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      8.98  326.26 v _062627_/Y (INVx1_ASAP7_75t_L)
     28.03  354.29 v output5501/Y (BUFx2_ASAP7_75t_L)
      0.61  354.90 v hrdata[0] (out)
    158.41  166.41   output external delay
            188.50   slack (MET)

The sign-off reads the same move. On the release layouts of run signoff-140
the worst AHB output hold at FF is +40.6 ps in ``fred`` (``hrdata[20]``,
without delay cells) and +98.4 ps in ``fred_tall`` (``hreadyout``).

5 Not covered
=============

* Neither layout was made from a clean checkout. The release run does that.
* Ties near the mean are not removed. A later layout whose picks differ by
  more than 2 ps in late arrival would fail ``tall-port-slack`` again.
* ``fred_fast`` still counts the macros' clock pins, which was not changed
  so that its final DEF and netlist stay as released.
* The delay cells of section 4 were traced on the release build and on
  single stages run again from its databases. No layout of ``fred_tall``
  was built under another reading, and the sign-off was not run on one.
* Whether ``fred_tall`` also reads the ingress input hold at SS about 3 ps
  under the sign-off, as ``fred_fast`` does, was not checked.
