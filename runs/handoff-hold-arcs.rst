======================================================
Run handoff-hold-arcs: hold arcs of the timing views
======================================================

1 Run
=====

Release 1.0.1 failed its own hand-off check at both levels. The check held
every hold table of the Liberty views to be shorter at FF than at SS entry by
entry, and two quad ingress inputs broke that rule.

.. code-block:: text

   corners    not shorter at ff: {qin0_data[94]} clk_core hold_rising late rise_constraint 79.4..104.9 ps at ff, 70.0..124.5 at ss
   corners    not shorter at ff: {qin3_data[35]} clk_core hold_rising late rise_constraint 80.3..105.6 ps at ff, 78.7..132.9 at ss

The layouts were rebuilt by ``make signoff`` at commit 0d8f26b (run
handoff-0), which gave SIGNOFF PASS at both levels with the figures of run
signoff-101 to the last digit and the same two faults. The hold paths of the
two inputs and of ``qin0_data[93]``, an input of the same skid register that
passed the rule, were then read at SS and FF with ``make port-paths``, which
times the routed ``fred`` layout with its final SPEF and the functional
constraints. Its hold slacks agree with the sign-off's own figures to 0.7 ps
(92.44 against 92.67 ps at SS, 37.90 against 37.24 ps at FF for
``qin0_data[94]``).

2 Paths
=======

A hold constraint arc of an input is the capturing register's clock arrival
plus its hold time, less the least delay from the port to the register. The
parts of each path are listed below, in ps, at the flat timing's own input
transition (8 ps at SS, 4 ps at FF).

.. table:: Hold paths of three quad ingress inputs

   ================ ====== ======== ====== ========================================== ======== ==========
   Input            Corner Capture  Hold   Port path cells (delay)                    Path     Constraint
   ================ ====== ======== ====== ========================================== ======== ==========
   qin0_data[94]    SS     271.00   4.55   HB1xp67 port buffer (55.3), HB3xp67 (88.2) 144.68   130.87
   qin0_data[94]    FF     175.83   4.88   HB1xp67 port buffer (27.6), HB3xp67 (47.4) 75.78    104.93
   qin3_data[35]    SS     254.45   6.25   HB1xp67 port buffer (62.6), HB1xp67 (50.6) 114.34   146.36
   qin3_data[35]    FF     162.82   5.88   HB1xp67 port buffer (31.5), HB1xp67 (28.4) 60.53    108.17
   qin0_data[93]    SS     275.37   -7.46  BUFx4 port buffer (27.0), HB3xp67 (42.9),  102.60   165.31
                                           HB2xp67 (31.2)
   qin0_data[93]    FF     178.14   6.50   BUFx4 port buffer (15.4), HB3xp67 (27.3),  62.17    122.47
                                           HB2xp67 (18.6)
   ================ ====== ======== ====== ========================================== ======== ==========

From FF to SS the clock tree slows by a factor of 1.54 and the delay cells by
1.86 to 2.01. Hold repair turned the port buffers of the two failing inputs
into HB1xp67 delay cells, each driving about 7 fF of wire into both skid
entries. Such a weak cell takes the port's own transition at its input, and
its delay grows with that transition much faster at SS than at FF. The view's
table for ``qin0_data[94]`` (clock transition 0) shows it.

.. table:: Hold arc of qin0_data[94] by input transition, in ps

   ================ ====== ====== ====== ====== ====== ====== ====== ======
   Transition       0      5      10     20     40     80     160    320
   ================ ====== ====== ====== ====== ====== ====== ====== ======
   SS view          99.45  98.06  96.66  94.29  90.32  85.16  78.74  69.95
   FF view          91.98  91.00  90.02  88.46  86.66  84.31  81.70  79.40
   ================ ====== ====== ====== ====== ====== ====== ====== ======

The FF arc is the shorter up to an input transition of about 110 ps. Beyond
it the SS port path has grown by more than the SS tree's lead, so the FF
constraint is the larger one, and that is what a correct view shows.
``qin0_data[93]`` keeps a BUFx4 at the port, which hides the input transition
from its delay cells, so its arcs fall from SS to FF at every entry. The rule
of release 1.0.1 was therefore wrong, and the views were right.

3 New rule
==========

The hand-off check now compares the delay arcs (clock to output and the tree
delays) across corners as before, and leaves setup and hold arcs out of that
comparison. Each view is instead timed at its own corner as the one cell of a
small top (``flow/handoff_top.tcl``). The top reads the kit's cells of that
corner, the view and the abstract, and the stand-alone constraints of mode
func with their drivers, loads, uncertainties and derates. Each port budget
counts from a virtual clock whose latency is the arrival of the register that
the sign-off names as its reference, the late one for setup and the early one
for hold. The top must then give the sign-off's setup and hold slack at each
corner within 2 ps, for the input and the output of each interface with the
least hold slack (inputs from the data buses and the credits) and for the two
inputs above. The figures are read from the sign-off's own timing results of
the level. The largest differences seen are listed below.

.. table:: Largest difference between the top and the flat sign-off, in ps

   ========== ====== ====== ======
   Level      SS     TT     FF
   ========== ====== ====== ======
   fred       0.72   0.61   0.58
   fred_eco   0.75   0.65   0.55
   ========== ====== ====== ======

A trial over every port at SS gave 2,316 of 2,321 slacks within 1 ps. The
other five were setup slacks of ``hready``, ``qin3_valid``, ``qin1_valid``,
``qin0_valid`` and ``tkt_valid``, 1 to 69 ps lower in the top. These inputs
reach endpoints whose worst path starts elsewhere, so the sign-off lists no
figure of their own worst path, and the rule leaves such control inputs out.

The trial also showed two conventions that the top must follow. The views
carry un-derated clock-to-output arcs and derated constraint arcs, so the top
applies the block's 5% derates, as an integrating top does. A virtual clock
that captures takes its early latency for setup, which is why the outputs'
clock gets the late arrival while setup is timed and the early one for hold.

The new rule was seen to fail on a bad view: ``make handoff-fault`` times the
SS view as the FF one, and 19 of 20 slacks are out by up to 177 ps.

.. code-block:: text

   qin0_data[94] hold at FF: 16.96 ps in the top, 37.24 ps flat
   view at FF in the top: 19 faults, first: qin1_ready setup at FF: 211.63 ps in the top, 388.50 ps flat
   slow view timed as the fast one: failed, as it must

With the new rule, ``make handoff-fred handoff-fred_eco`` passed on the
layouts of run handoff-0, and the other five fault cases still failed as
they must.

4 Not run
=========

The scan mode's views are not written, because the hand-off constraints of
mode scan serve the tester only. The check was not tried with a top that
places the block among other cells, and the views' tables were read only at
the entries named above.
