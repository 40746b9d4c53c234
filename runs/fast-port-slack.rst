===================================================================
Run fast-port-slack: port paths of fred_fast read as the sign-off
===================================================================

The flow of ``fred_fast`` now times every port path with the reference
register and the clock arrival that the sign-off takes, so that its setup
and hold closure at 800 ps is judged on the same port slack as the
sign-off's. ``fred`` keeps the router's own reading, as in run
flow-port-slack, and its final DEF and netlist are unchanged.

1 Cause
=======

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). Two readings differ between the router's timer and
the sign-off:

* The router's timer takes that register's early arrival for an output's
  setup and its late arrival for hold, with reconvergence credit. The
  sign-off takes the late arrival for setup and the early one for hold,
  with no credit. The flow therefore read output paths 12 to 32 ps worse
  than the sign-off (run flow-port-slack, section 1).
* The router picks the register over all four scenes at once, the sign-off
  at each corner alone. The registers near the mean differ by up to 3 ps in
  their early or late arrival, which moved the AHB inputs of ``clk_fabric``
  by 2.8 to 3.2 ps.

2 Fix
=====

A level setting, ``port_reference``, selects the reading after the clock
tree. It is ``pin`` for ``fred`` and ``signoff`` for ``fred_fast``
(``flow/levels/fred_fast.tcl``). Under ``signoff`` the constraints of each
mode are read through ``read_sdc_at_signoff_reference`` in
``flow/common.tcl``, which changes only the port delays that carry a
reference pin:

* The register is the one nearest the mean at SS for ``-max`` and at FF for
  ``-min``, chosen as the sign-off chooses it.
* An input delay keeps that register as its reference pin, so that it still
  follows the latency of each corner.
* An output delay becomes a plain delay less the register's late arrival at
  SS (``-max``) or its early arrival at FF (``-min``).

Output setup at FF and output hold at SS then read the other corner's
arrival. That errs on the optimistic side by the difference of the two
corners' latencies at the register, 77 to 93 ps on the rebuilt layout. In
run fast-signoff these checks keep 120.7 ps (output setup at FF) and
75.0 ps (output hold at SS). A first version that made the input delays
plain as well erred by the same difference on the pessimistic side, and
its global route stage read -40.9 ps of hold at SS, so it was dropped.

The flow's port slack is compared with the sign-off's by ``make
fast-port-slack`` (``flow/port_slack.tcl``). For every endpoint of the
sign-off's timing facts that is an output port or whose worst path starts
at an input port, it times the same endpoint in the router with the
flow's scenes and SPEF, at SS for setup and FF for hold, in both modes. It
fails if any of them differs by more than 2 ps, if a path is not timed, or
if the facts hold no port path. It is one of the level's checks after its
sign-off run.

3 Result
========

The first routed layout of run fast-first and the rebuilt layout were
both read three ways, as listed below: by the sign-off, by the router as
it reads the reference pin, and by the router with the new setting. The
sign-off column of the first layout is its slack run of run fast-first, and
that of the rebuilt layout is run fast-signoff. Each row is the sign-off's
worst path of the interface in mode func.

.. table:: Port slack in mode func (ps)

   ===== ============ ===== ================ ================ ================ ================ ================ ================
   Check Interface    Dir   First, sign-off  First, router    First, new       Rebuilt,         Rebuilt, router  Rebuilt, new
                                                                               sign-off
   ===== ============ ===== ================ ================ ================ ================ ================ ================
   SS    quad ingress in    135.4            136.3            136.4            149.6            150.3            149.5
   SS    ticket       in    99.4             100.3            100.5            69.0             69.7             68.9
   SS    egress       in    5.7              6.6              6.7              6.0              6.7              5.9
   SS    AHB          in    518.3            515.5            518.3            539.4            536.2            539.4
   SS    quad ingress out   219.0            200.1            217.9            209.4            184.8            209.6
   SS    ticket       out   155.0            131.9            154.0            195.4            164.0            195.4
   SS    egress       out   62.0             29.8             60.9             59.3             39.5             59.5
   SS    AHB          out   639.7            629.6            639.7            522.6            525.4            522.6
   FF    quad ingress in    17.8             17.0             16.7             17.3             17.8             17.2
   FF    ticket       in    18.4             17.7             17.4             18.4             19.0             18.4
   FF    egress       in    14.8             14.0             13.8             12.4             13.0             12.4
   FF    AHB          in    18.0             18.0             18.0             19.7             19.7             19.7
   FF    quad ingress out   64.8             46.6             65.9             65.7             50.7             65.8
   FF    ticket       out   114.0            102.3            115.1            102.8            83.6             102.9
   FF    egress       out   39.1             20.8             40.1             37.1             30.8             37.1
   FF    AHB          out   42.1             41.7             42.1             93.8             93.5             93.8
   ===== ============ ===== ================ ================ ================ ================ ================ ================

Over all 36,015 port paths of both modes on the rebuilt layout, the new
reading lies within 0.4 ps of the sign-off. The router's own reading of the
same layout differs by up to 39.8 ps, and ``make fast-port-slack-fault``,
which gives the timer ``port_reference pin``, fails as it must:

.. code-block:: text

   36015 port paths compared, largest gap 39.8 ps, limit 2.0 ps
   port slack failed on the router's own reading, as it must

On the first layout the new reading came within 1.3 ps (36,021 paths), the
rest being a register near the mean that the two timers ranked in another
order.

4 Rebuilt layout
================

The setting is read by every stage from the clock tree on, so the layout
was rebuilt from synthesis with ``make fast-final fast-gds`` (7 min 43 s).
Synthesis gave the same counts as before (56,198 standard cells, 9.7%
SLVT). The flow's closure reading of both layouts is listed below.

.. table:: Flow's reading of the routed fred_fast

   ============================= ============ ============
   Figure                        First        Rebuilt
   ============================= ============ ============
   Setup, ss_func                +6.6 ps      +5.9 ps
   Hold, worst (ff_func)         +12.3 ps     +12.2 ps
   Hold cells (HB)               3,282        3,402
   Cells, routed check           66,507       66,527
   SLVT share, routed check      8.3%         5.4%
   Utilization, routed           55.02%       55.08%
   ============================= ============ ============

The worst setup path of both layouts is still the credit input
``qout3_credit``, which both timers read alike. The output paths of the
rebuilt layout read 20 to 31 ps better at SS than under the router's own
reading.

``fred`` was built to its final DEF with the same scripts (``make final``,
6 min 18 s): its final DEF, netlist and SPEF, its synthesized netlist and
its stitched netlist are byte-identical to the reference build of main at
5bdea2d of run fast-first (final DEF ``ef183fc4a39666cd``, netlist
``d1b4317b5c6a11a5``).

5 Not covered
=============

* Output setup at FF and output hold at SS are not compared: under the new
  reading they take the other corner's arrival, as section 2 says.
* TT is not a scene of the flow and is not compared.
* ``fred`` and the ECO levels keep the router's reading, whose output
  paths still lie 12 to 32 ps under the sign-off's.

6 Cause of the moved hold cells and SLVT share
==============================================

Both changes come from the new port reading. The 67 hold cells on port
pins sit on the AHB outputs, where the hold repair of the global route
stage padded ends that already held 42.9 ps or more at every scene, against
a margin of 10 ps. It did so only where output hold is read as a plain
delay. The SLVT share
fell in the setup repair of the clock tree stage, which no longer saw the
egress output ``qout0_valid`` short of its aim and left 4,424 fewer SLVT
cells, most of them on register paths. A further 120 hold cells lie on the
quad ingress inputs, whose hold at SS the new reading takes about 3 ps
under the sign-off.

6.1 Method
----------

The first layout's database was not kept. Both layouts share synthesis and
every stage before the clock tree, so the first layout was built again from
the detailed placement of run signoff-130 (a85191c). The clock tree, global
route, detailed route and finish scripts were run by hand with the level's
settings and a trial file holding ``port_reference pin``, at 4 threads, in
4 min 56 s. The result matches every figure that run fast-first records for
the first layout: 66,507 cells, 3,282 hold cells, 5,528 SLVT cells (8.3%),
+6.6 ps setup and +12.3 ps hold in the flow, and at global route 65,675
cells with 2,367 hold cells (471 scan, 1,391 data, 115 macro). It was not
compared byte for byte, because the original is gone.

To part the reading from the layout, single stages were also run from the
databases of run signoff-130 under each reading, so that only the reading
differs. They are listed below. All ran at 11479b9, whose flow and
constraints are those of a85191c, and wrote outside the checkout.

.. code-block:: text

   clock tree to finish from 6_detail_place.odb, port_reference pin       4 min 56 s
   global route from 7_clock_tree.odb: signoff, pin, signoff with the
     output hold delays on their reference pin, signoff without the
     repair's padding of met ends                                         under 2 min each
   detailed route and finish from 8_global_route.odb, port_reference pin  2 min 44 s
   flow/hold_report.tcl on each result, routed or at global route
   timing of 10_finish.odb with the final SPEF and the flow's scenes:
     output hold through the delay cells, and input hold at SS and FF
     against the sign-off's timing facts of mode func

6.2 Hold cells by load and unit
-------------------------------

The hold reports of the two routed layouts are compared below by the load
that each delay cell serves.

.. table:: Hold cells of the routed fred_fast by load

   ================ ======== ======== ========
   Load             First    Rebuilt  Change
   ================ ======== ======== ========
   Scan inputs      817      819      +2
   Data inputs      1,931    2,059    +128
   Macro inputs     147      154      +7
   Logic            386      303      -83
   Ports            1        67       +66
   Total            3,282    3,402    +120
   ================ ======== ======== ========

The same cells are listed below by the launch and capture unit of the path
of least hold slack through each.

.. table:: Hold cells of the routed fred_fast by unit pair

   ========================================= ======== ======== ========
   Launch to capture                         First    Rebuilt  Change
   ========================================= ======== ======== ========
   Port to quad ingress (``g_src[*]``)       1,308    1,428    +120
   Quad ingress within its unit              558      496      -62
   ``u_bridge`` and ``u_ahb`` to port        1        68       +67
   All other pairs                           1,415    1,410    -5
   ========================================= ======== ======== ========

The 67 port cells serve the 34 AHB outputs (``hrdata[31:0]``,
``hreadyout``, ``hresp``). Each ends in two delay cells behind its port
buffer, and in five of them (``hrdata[0]``, ``hrdata[2]``, ``hrdata[31]``,
``hreadyout``, ``hresp``) the port buffer itself was sized to a delay cell.
``hrdata[13]`` has one at the pin and one ahead of its inverter, which
counts as logic. No ``qin*``, ``qout*``, ``tkt_*`` or ``scan_*`` port
carries one. The single port cell of the first layout is on
``scan_out[0]``. All 67 were placed by the hold repair of the global route
stage and none later. The delay cells of each path add 51.5 to 63.9 ps at
FF and 99.6 to 123.0 ps at SS.

6.3 Which check asked for the AHB cells
---------------------------------------

No hold check asked for them. Before its hold repair the global route
stage read the AHB outputs as listed below, from the same clock tree
database under each reading. The func and scan scenes read alike, and the
stage's margin is 10 ps.

.. table:: AHB output hold at global route, worst of 34 ports (ps)

   =========================== ========= ========= ========= ========= ========== ===========
   Reading                     FF before FF after  SS before SS after  Cells on   Hold cells
                                                                       AHB        after stage
   =========================== ========= ========= ========= ========= ========== ===========
   New (``signoff``)           +42.9     +95.5     +188.8    +289.6    67         2,319
   Router's own (``pin``)      +42.5     +42.5     +88.6     +88.6     0          2,198
   New, output hold delays on  +42.5     +42.5     +88.5     +88.5     0          2,258
   their reference pin
   =========================== ========= ========= ========= ========= ========== ===========

The router's hold repair by default also pads ends that meet its margin.
With that padding turned off, the stage under the new reading left the AHB
outputs at +42.9 ps and placed 395 delay cells where it otherwise places
1,189. The padding reached the AHB outputs only when their hold delay was
the plain delay of section 2. What in that delay draws it was not found.
The one visible difference is that the plain delay reads output hold at SS
with the FF arrival of the reference register, 188.8 ps against 88.6 ps.

The sign-off reads the same move. The AHB outputs keep 42.1 ps of hold at
FF on the first layout and 93.8 ps on the rebuilt one (section 3). The
report lines below show ``hrdata[0]`` at FF before the stage's repair and
on the routed layout.

.. code-block:: text

   global route, before hold repair, ff_func
     31.11  182.63 v u_bridge.rdata[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     10.85  193.47 ^ _062366_/Y (INVx1_ASAP7_75t_L)
     16.48  209.95 ^ output6008/Y (BUFx2_ASAP7_75t_L)
      0.83  210.79 ^ hrdata[0] (out)
    150.22  158.22   output external delay
             52.57   slack (MET)

   routed, final SPEF, ff_func
     30.92  179.55 v u_bridge.rdata[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      9.67  189.22 ^ _062366_/Y (INVx1_ASAP7_75t_L)
     18.72  207.94 ^ output6008/Y (HB2xp67_ASAP7_75t_L)
     43.57  251.52 ^ hold9035/Y (HB4xp67_ASAP7_75t_L)
      0.46  251.98 ^ hrdata[0] (out)
    147.86  155.86   output external delay
             96.1    slack (MET)

6.4 Input hold
--------------

Input hold at FF is read as the sign-off reads it. The input delays keep
the register that the sign-off picks at FF as their reference pin, and FF
times its own arrival there. At SS the input hold delay keeps that
register, where the sign-off picks the register nearest the mean at SS,
and the clk_core inputs read about 3 ps below the sign-off. The port slack
check compares hold at FF only and does not see this. The gaps on the
routed rebuilt layout against its sign-off are listed below.

.. table:: Input hold of the rebuilt layout, flow less sign-off, mode func (ps)

   ====== ============= ====== ========== ============== ==============
   Corner Interface     Paths  Sign-off   New reading    Router's own
                               worst
   ====== ============= ====== ========== ============== ==============
   SS     quad ingress  1,043  +39.8      -3.4 to -3.1   +0.8 to +1.1
   SS     ticket        85     +54.7      -3.2 to -3.0   +1.0 to +1.1
   SS     credit        4      +49.2      -3.2 to -3.0   +1.0 to +1.1
   SS     AHB           48     +47.4      -1.2 to -1.1   -1.2 to -1.1
   FF     quad ingress  1,045  +17.3      -0.1 to 0.0    +0.4 to +0.6
   FF     ticket        85     +18.4      -0.1 to 0.0    +0.5 to +0.6
   FF     credit        4      +12.4      -0.1 to 0.0    +0.5 to +0.6
   FF     AHB           48     +19.7      0.0            0.0
   ====== ============= ====== ========== ============== ==============

At global route this brings the quad ingress inputs nearer the margin at
SS, with 14 ends under 10 ps and 382 under 30 ps against 2 and 219 under
the router's own reading. At FF the readings differ little (150 and 1,022
against 167 and 1,025). From the same databases the new reading placed 117
more delay cells on these inputs at global route (1,177 against 1,060) and
43 more at detailed route (1,428 against 1,385). The 120 more of section
6.2 are of that order. The 62 fewer within the ingress units and the rest
follow from the layout, which differs from the clock tree on. Nothing
fails, since the sign-off reads these inputs at +17.3 ps at FF and +39.8 ps
at SS.

6.5 SLVT share
--------------

The SLVT cells of both layouts are counted by stage below. From the clock
tree on, each count includes the SLVT buffers of the clock trees (971 in
both routed layouts).

.. table:: SLVT cells by stage

   ==================== ====================== ======================
   Stage                First                  Rebuilt
   ==================== ====================== ======================
   Detailed placement   6,978 of 61,179        6,978 of 61,179
   Clock tree           7,132 of 64,526        2,708 of 64,346
   Global route         5,530 of 65,675        3,566 of 65,551
   Routed               5,528 of 66,507 (8.3%) 3,566 of 66,527 (5.4%)
   ==================== ====================== ======================

The share falls in the setup repair of the clock tree stage, which sizes
all cells together for slack and area. Under the router's own reading the
egress output ``qout0_valid``, whose setup that reading takes 12 to 32 ps
under the sign-off, stayed short of the repair's aim after buffering
(+14.3 ps, one end) and was the worst end to the last step. Under the new
reading no end was short after buffering (+40.9 ps). The
repair then changed the threshold of 11,815 cells instead of 7,045 and left
2,708 SLVT cells instead of 7,132. The global route stage raised the count
by 858 in the rebuilt layout and lowered it by 1,602 in the first. Why a
short port end keeps SLVT cells on register paths was not examined.

Each SLVT cell of the routed layouts was counted to the worst setup path
through its output over all scenes, as the hold report counts hold cells.
The counts are listed below. The cells that left SLVT lie on register
paths, most in the release queues, and the port paths keep theirs.

.. table:: SLVT cells of the routed layouts by path

   ======================================= ======== ========
   Path                                    First    Rebuilt
   ======================================= ======== ========
   Clock trees                             971      971
   To registers of ``g_dest[*].u_release`` 2,578    1,424
   To registers of ``g_dest[*].u_board``   535      294
   To registers of ``u_regs``              259      142
   To registers of ``g_dest[*].u_stage``   228      140
   To registers of ``g_dest[*].u_egress``  212      33
   To registers of other units             146      34
   To output ports                         549      523
   From input ports                        50       5
   Total                                   5,528    3,566
   ======================================= ======== ========

Setup did not pay for it. The sign-off read +5.7 ps on the first layout and
+6.0 ps on the rebuilt one, both on ``qout3_credit``, and leakage at TT fell
from 2.756 mW to 2.739 mW (runs fast-first and fast-signoff).

6.6 Plan for a later release
----------------------------

Two changes to the reading would take out the AHB cells and the extra
input cells. Neither was made here, and no flow script, constraint or
layout was changed.

* Output hold delays keep their reference pin, so that only output setup
  delays become plain delays. In the global route run of section 6.3 this
  left the AHB outputs without delay cells. Output hold at SS would then
  follow the SS latency. The router's own hold reading of the AHB outputs
  lies within 0.4 ps of the sign-off at FF, but that of the quad ingress,
  ticket and egress outputs lies 6 to 19 ps under it (section 3), so the
  port slack check would need its own limit for output hold.
* Input hold delays take the register that the router picks over both
  corners. By section 6.4 they would then read 0.4 to 0.6 ps above the
  sign-off at FF and 0.8 to 1.1 ps at SS, inside the check's 2 ps, and the
  check would compare input hold at SS as well.

6.7 Not covered
---------------

* The first layout is a rebuild. Its sign-off was not run again, so its
  sign-off figures are those of run fast-first.
* The rule by which the router's hold repair pads ends that meet the
  margin is not documented, and why the plain output hold delay draws it
  was not found. The padding was turned off in one global route run only.
* Why the repair keeps SLVT cells on register paths while a port end is
  short was not examined.
* The first plan was tried in the global route stage from the rebuilt
  clock tree database only, and the second not at all. Its figures are
  those of the router's own reading in section 6.4. No layout was built
  with either.
* Hold at TT was not examined.
