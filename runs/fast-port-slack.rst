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
