============================================
Run flow-pin-edge-caps: density caps refused
============================================

1 Cause
=======

The trial global route of the first full placement put its crowded places
along the macros' pin edges: beside the west edges of the scoreboard macros
and along both pin edges of each pair channel. Each macro brings its 210
pins out on M4 along one 33.6 um edge. The trial put a density cap of 50%
on the cells in each pair channel and in a 3 um strip beside the pin edge of
each scoreboard macro, to leave the router room where the pins are.

2 Result
========

The caps pushed the cells into the release regions and the south band,
which then crowded far more than the pin edges had. Both runs used the same
netlist (15,258 flops), the same seed and the same settings apart from the
caps.

.. table:: Before and after

   ================================ ============ ============
   Figure                           No caps      Caps at 50%
   ================================ ============ ============
   WNS at placement (ps)            +41.7        +44.7
   expected first-route violations  10,092       34,411
   of them in the release regions   3,949        18,295
   of them south of the scoreboards 3,205        13,191
   of them in the staging row       2,938        2,925
   tightest area                    120%         123%
   ================================ ============ ============

The trial route called the capped die crowded ("one in ten such dies
stayed open"), the uncapped one not. The caps were refused: the settings
keep ``channel_density`` at 0 and ``board_pin_strip`` at ``{0 0}``, and the
floorplan script keeps the caps for a later floorplan that needs them. The
crowding at the pin edges is left to the router, which the trial rates at
under one violation a net there.

3 Not checked
=============

Neither run was routed in detail, so the figures are the estimates of the
trial global route.
