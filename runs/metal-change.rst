=================================================
Run metal-change: the credit error flag in metal
=================================================

1 Run
=====

The metal-only change of level ``fred_metal`` was made by the stages of
``eco/metal_layout.mk`` (``make metal-gds``) on the routed ``fred_eco``
layout of commit 19395a7, with the spare flops on ``scan_en``. The edit
script found its nets by query and wrote the report below.

.. code-block:: text

   flag flop              spare_c56_flop0 (clknet_leaf_85_clk_core)
   error pairs            spare_c56_nand0          143.96    48.47
                          spare_c56_nand1          144.72    48.20
   no error               spare_c56_nor0           144.23    47.12
   flag next              spare_c56_oai            144.67    47.92
   flag                   spare_c56_inv0           145.07    47.12
   read data              spare_c59_aoi            210.55    47.38
                          spare_c59_inv0           210.19    47.38
   error events           _014010_ _014011_ _014012_ _014013_
   clear term             net2404 (copy of _049453_)
   status select          _025316_, inverted 0
   read data bit 17       eco_throttle_net_445
   changed nets           19

The flag uses one spare flop and five gates of group ``spare_c56``, in the
middle of the register unit's counters, and the read term two gates of
``spare_c59``, beside the bridge's held read data. The script asserted that
``spare_c56_flop0`` hangs on a leaf reached from ``clk_core`` through buffers
only, and that the clear term (the counters' own ``reset | clear``, an AO21
output) has ``reset_control``, the core reset's synchronized flop, in its
cone and no fabric reset flop. No cell was added, removed, moved or resized.

2 Route
=======

The 19 changed nets were routed on M2 to M5 with every one of the other
69,246 nets held as special wires and compared afterwards.

.. code-block:: text

   changed nets                             19
   held nets                             69246
   held nets changed                         0
   changed nets left unrouted                0
   routing violations                        0

The changed nets are the four error events, the clear term copy, the status
select, the flag flop's QN, the old read data of bit 17, the scan enable copy
that fed the flop's D, the tie nets of the used gates and the seven new
nets. Comparing the wiring of the ``fred_eco`` and ``fred_metal`` DEFs layer by
layer, M1 to M7 and the vias from V1 to V6 differ. The nets that lost a pin
lost their old wires, some of which lay on M6 and M7, so those layers change
by removal although nothing new is routed there. M8, M9, V7 and V8 are
unchanged and held under ``[frozen] layers``. A first route on M2 to M7
added wires on M6 and M7 too.

A first pick took all gates beside the flag flop. The read term then drove
67 um of wire back to the bridge, and read data bit 17 missed setup by
5.2 ps at SS. The read term now takes the spares nearest the point between
the old read data's driver and its register.

3 New paths
===========

The new endpoints on extracted wires are listed below (``metal_paths.rpt``).

.. table:: Slack of the new endpoints (ps)

   ============================= ======== ======= ======== =======
   Endpoint                      SS setup SS hold FF setup FF hold
   ============================= ======== ======= ======== =======
   flag flop D, func             359.7    64.6    595.9    28.0
   held read data 17 D, func     84.3     135.4   439.6    65.3
   flag flop D, scan             9197.4   64.6    9433.6   28.0
   held read data 17 D, scan     8922.0   135.4   9277.3   65.3
   ============================= ======== ======= ======== =======

The worst slack of the whole layout is that of ``fred_eco`` in every scene.
The sign-off's frozen, equiv and rtl checks of ``fred_metal`` passed on this
layout (``signoff run signoff/fred_metal.toml --only equiv,rtl,frozen``).

4 Not closed
============

The project's own equivalence job (``make metal-equivalence``) ended with no
answer (exit 2). It pairs registers by name, and the flag's register is a
spare flop that keeps its own name, so it found no partner for the RTL's
``credit_error_q`` and left 4,786 registers unknown. The job is kept but is
not part of the level's sign-off list. The sign-off's equiv and rtl checks
prove the level in full.
