===================================================
Run metal-layers: the metal change on fewer masks
===================================================

1 Cause
=======

In release 1.2 the route of the metal change destroyed the wires of its 19
changed nets and routed them afresh on M2 to M5. Four of those nets lost a
pin (the old read data of bit 17, the scan enable copy that fed the flag
flop's D, and the tie nets of the used spare gates), and every changed net
lost all its old wire, some of it on M6 and M7. The sign-off's frozen check,
run with all 17 wiring layers listed on the ``fred_eco`` and ``fred_metal``
DEFs of release 1.2 (run signoff-121's build), found changes on M1 to M7 and
V1 to V6, by addition on M1 to M5 and by removal on M6, M7, V5 and V6.

2 Fix
=====

The route stage of the metal change (``eco/route.tcl`` with ``ECO_KEEP=1``,
procedures in ``eco/wire_keep.tcl``) now keeps the wire of every changed net.
It reads each wire into segments, vias and patches, writes it back and checks
that the shapes read back the same. A wire node on the shape of a pin that now
lies on another changed net marks a lost pin. The branch that led there is
cut from the pin back to the first junction, another pin or a via above the
band. A stub left under such a via is drawn out to the minimum area of its
layer. The stage's report (``eco_keep.rpt``) gives the cuts.

.. code-block:: text

   net                         kept  lost   new    cut  cut layers
   eco_throttle_net_445           1     2     2      1  VIA23 1
   net3932                       22     2     0      1  VIA23 1
   spare_c56_hi                   3    22     0     14  M3 1 M2 5 VIA23 2 VIA12 6
   spare_c56_lo                   9    10     0     16  M2 6 M3 2 VIA23 3 VIA12 5
   spare_c59_lo                   9    18     0      5  VIA12 5

(The lost column counts pin shapes, not pins.) Nets with no new pin are then
complete and are held with the other 69,246 nets. The other kept nets gain
pins. The router extends a net only on the layers its wire already uses,
and it takes out wire that ends on no pin. So, for the route alone, each
kept net is cut down to the piece of its wire in the band that has pins and
lies nearest to the new pins. The rest of its kept wire becomes special wire
of the net, which the router keeps clear of, and the pins on that rest leave
the net. Each dead end of the routed piece gets a port of its own. The new
pins and the seven new nets are then routed on M2 and M3
(``set_routing_layers`` and ``set_net_routing``). Afterwards the ports go,
the pins and the rest of each wire come back, the kept wire is checked to be
covered shape for shape, and ``detailed_route -check_only`` reads the
violations of the result.

.. code-block:: text

   changed nets                             19
   held nets                             69250
   held nets changed                         0
   changed nets left unrouted                0
   routing violations                        0
   dead ends of cut branches                17

The 17 dead ends are the stubs of two cut nets, ``eco_throttle_net_445`` (the
old bit-17 read data, cut at the bridge's held-data register, whose old wire
climbs to M6) and ``net3932`` (the scan enable copy, cut at the flag flop's D).
``check_wiring`` on the routed database finds 20 faults, all dead ends on
the same two nets (17 on ``eco_throttle_net_445`` and 3 on ``net3932``, where
the route's check counts 17 in all), and no open or ring.

3 Attempts
==========

Each attempt below was run on the edit database of release 1.2 (the
``fred_eco`` layout of run signoff-121), and the last one is committed.

.. code-block:: text

   attempt                                    what the router did
   kept wire as one port of the net           joined the port's pieces on each layer
                                              again ("Apart" markers); with the old pins
                                              left on the net it routed them anew too
   -top_routing_layer M3, or the band set     routed the three kept nets with wire above
   on every routed net                        M3 anew (DRT-9675) and removed that wire
   band set per net up to its own top layer   kept every wire; new wire of three nets on
                                              M4 and M5 (M1 to M6, V1 to V5 changed)
   global route barred above M3               no change to the above
   upper wire as special wire, all pins kept  joined the lower pieces again in the band,
                                              so check_wiring found rings
   finish_route after the route               took out the stubs of the cut nets

4 Result
========

The sign-off's frozen check, run on both layouts with all 17 wiring layers
listed (``signoff run --only frozen``), gives the changed layers below. The
new figures are of the committed route (856ca04) on the same ``fred_eco``
layout of release 1.2, so that only the route differs. The wire length is of
the changed nets, and the new wire is the part not in ``fred_eco``. Release
1.2.1 rebuilds ``fred_eco`` on a changed tree, and its own figures are those
of its sign-off run.

.. code-block:: text

                           release 1.2                 this change
   changed metal           M1 M2 M3 M4 M5 M6 M7        M1 M2 M3
   changed vias            V1 V2 V3 V4 V5 V6           V1 V2
   unchanged layers        M8 M9 V7 V8                 M4 to M9, V3 to V8
   new wire                523 um on M2 to M5          315 um on M2 and M3
   wire of changed nets    523 um                      550 um (235 um kept)

``[frozen] layers`` of ``fred_metal`` now holds M4 to M9 and V3 to V8. The
paths that end at the two new endpoints (``metal_paths.rpt``) keep positive
slack at every scene. The read data of bit 17 lost 14 ps of setup at SS,
because its new wire on M2 and M3 is longer.

.. code-block:: text

   endpoint                      scene      release 1.2        this change
                                            setup   hold       setup   hold
   spare_c56_flop0/D             ss_func    359.7   64.6       356.6   64.4
                                 ff_func    595.9   28.0       594.0   27.9
                                 ss_scan   9197.4   64.6      9194.3   64.4
                                 ff_scan   9433.6   28.0      9431.7   27.9
   u_bridge.held_rdata[17]/D     ss_func     84.3  135.4        70.1  140.5
                                 ff_func    439.6   65.3       431.9   71.6
                                 ss_scan   8922.0  135.4      8907.8  140.5
                                 ff_scan   9277.3   65.3      9269.6   71.6

The level's worst slacks are unchanged (setup +49.1 ps at SS, hold +10.1 ps
at FF, by the flow's timer). A sign-off run of this layout with the frozen,
routing, drc, lvs and slack checks passed frozen (17 of 17 items), lvs and
slack. Its drc and routing results, and the whole level, are judged in the
release's clean-checkout run.

5 Not checked
=============

Whether M3 alone, or M2 alone, could carry the change was not tried. The
stubs add a few fF to two drivers. Their effect is inside the slacks above
but was not separated.
