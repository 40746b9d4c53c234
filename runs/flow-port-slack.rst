===========================================================
Run flow-port-slack: the flow's port slack and the sign-off
===========================================================

1 Cause
=======

The port budgets of both modes count from the register nearest the mean
clock arrival, which the constraints choose when they are read. The timing
stages from the clock tree on read the constraints once, when a stage opened
its database, before the scenes were defined and before any wires were
estimated or extracted. In the router's timer the reference register was
then chosen from a timing without wires, so the flow timed every port path
from another register than the sign-off. Reading the constraints after the
scenes alone changed nothing (the same register and the same slacks on the
routed layout of run signoff-release). Two further causes were found on the
same layout, by timing the worst port path of each interface at SS and FF
in the router's timer with the flow's and the sign-off's wires:

.. table:: Port slack of the release layout, flow against sign-off (ps)

   ============================= ========== ============ ============== ==============
   Path                          Sign-off   Flow as      Re-read after  Re-read, with
                                            released     the wires      sign-off wires
                                                                        (SS alone)
   ============================= ========== ============ ============== ==============
   qin2_valid to ingress gate    118.0      110.4        107.9          118.0
   tkt_valid to ready_q          88.2       83.6         81.2           88.2
   qout0_credit to credit flag   71.2       74.9         72.5           71.1
   hsize[1] to bridge gate       516.8      513.5        514.2          516.8
   ready_q to qin0_ready         240.2      194.0        196.1          208.3
   qout_data[89] to qout1        66.5       57.7         40.2           41.2
   ============================= ========== ============ ============== ==============

With the constraints read again on the same wires as the sign-off, the
input paths agreed to 0.1 ps with the SS scene alone loaded, and to 0.8 ps
with all four scenes, whose reference register is chosen over both corners. The rest of the gap on the inputs, up to
10 ps, came from the extraction itself. The router's extraction reads about
9% more capacitance than the sign-off's OpenROAD extraction on the same
routed layout (30.5 fF against 33.4 fF on ``clknet_1_0_0_clk_core``).
Setting the via resistances, the coupling reach or the context depth of the
router's extraction changed nothing.

The output paths keep a gap that no reading order removes. For an output
budget that counts from a reference register, the sign-off's timer takes the
register's late clock arrival for setup and its early one for hold, while the
router's timer takes the early arrival for setup and the late one for hold,
with reconvergence credit. The flow therefore reads every output path 12 to
32 ps worse at SS and up to 20 ps worse at FF than the sign-off. That errs
on the safe side and is left as it is.

2 Fix
=====

* Every timing stage defines its scenes first and reads the constraints
  after them (``open_scenes`` in ``flow/common.tcl``).
* From the clock tree on, the constraints are read again after every new
  estimate or extraction of the wires (``estimate_wires``, ``extract_wires``),
  in the clock tree, global route, detailed route and finish stages, in the
  ECO repair and finish stages and in the hand-off views.
* The wires are extracted by ``flow/extract.tcl`` in OpenROAD, from a DEF of
  the session, with the platform's via resistances. Its SPEF of the release
  layout was byte-equal to the sign-off's, apart from the header.

The detailed route stage repairs hold on the extracted wires, and the ECO
repair stage repairs setup and hold on them, so both layouts were rebuilt.

3 Result
========

The port paths of the rebuilt ``fred`` layout are listed below, from the
sign-off's timing of run signoff-t101 (``--only slack,clocks,electrical``)
and from the router's timer on the final database and SPEF, with the flow's
own scenes and reading order. For each interface and corner the path is the
sign-off's worst port path into or out of it.

.. table:: Port slack of the rebuilt layout (ps)

   ====== ============ ========= ============================================ ========== ======= =======
   Corner Interface    Direction Path                                         Sign-off   Flow    Gap
   ====== ============ ========= ============================================ ========== ======= =======
   SS     quad ingress in        qin2_valid to ingress entry gate             109.7      110.4   +0.7
   SS     ticket       in        tkt_valid to ``u_ticket.ready_q``            86.8       87.4    +0.6
   SS     egress       in        qout3_credit to credit flag                  64.2       64.7    +0.5
   SS     AHB          in        hsize[1] to bridge hold gate                 514.2      514.0   -0.2
   FF     quad ingress in        qin0_data[2] to ingress entry                12.8       13.7    +0.9
   FF     ticket       in        tkt_data[38] to ticket entry                 18.9       19.8    +0.9
   FF     egress       in        qout2_credit to credit flag                  25.9       26.6    +0.7
   FF     AHB          in        htrans[1] to ``u_ahb.resp_q``                15.4       14.9    -0.5
   SS     quad ingress out       ``ready_q`` to qin0_ready                    240.8      208.5   -32.3
   SS     ticket       out       ``ready_q`` to tkt_ready                     234.0      201.8   -32.2
   SS     egress       out       ``qout_data[20]`` to qout1_data[20]          78.2       52.4    -25.8
   SS     AHB          out       ``u_ahb.ready_q`` to hreadyout               634.1      622.4   -11.7
   FF     quad ingress out       ``ready_q`` to qin1_ready                    59.9       40.3    -19.6
   FF     ticket       out       ``ready_q`` to tkt_ready                     93.8       74.3    -19.5
   FF     egress       out       ``qout_data[114]`` to qout2_data[114]        43.0       23.5    -19.5
   FF     AHB          out       ``rdata[27]`` to hrdata[27]                  39.8       39.4    -0.4
   ====== ============ ========= ============================================ ========== ======= =======

Every input path of the four interfaces lies within 1 ps of the sign-off.
The output paths keep the timers' difference of section 1, with the flow on
the pessimistic side.

The rebuilt layout's own reports give setup +51.9 ps and hold +12.2 ps
(+37.9 and +11.8 ps in run signoff-release at sign-off). The detailed route
stage's hold repair on the extracted wires inserted 1,800 cells, and the
layout holds 8,701 delay cells against 8,678 before. The sign-off's slack and
electrical checks passed on it (run signoff-t101).

4 Not done
==========

The comparison was run on one path per interface, direction and corner, in
mode ``func``. Mode ``scan`` and the ECO layout were not compared path by
path.
