=====================================================
Run spares-first: spare groups held by keeper flops
=====================================================

1 Run
=====

The first layout with spare cells placed 84 groups after global placement
(``flow/spares.tcl``) and held each spare flop through a keeper inverter from
its QN to its D, so that D was timed in both modes. ``fred`` and ``fred_eco``
were built from it and signed off side by side (``make -j 2 signoff-fred
signoff-fred_eco``, 8 threads each, 29 minutes), with the project's own checks
after each.

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 172 s
           error registers: 162 of 14205 registers' next states are undecided:
           spare_c00_flop0, spare_c00_flop1, spare_c01_flop0, spare_c01_flop1,
           spare_c02_flop0 and 157 more
   SIGNOFF FAIL fred (not signed off): 27 passed; failed: equiv
   SIGNOFF FAIL fred_eco (not signed off): 28 passed; failed: equiv

Every other check passed at both levels, the project's checks included
(scan shift through 16 chains of 888 to 889 and 888 to 904 flops, the
four-state run, retention, the routed floorplan check and the hand-off views
within 2 ps of the flat sign-off). The rtl check passed only with a note
that the same 162 points rested on 20,000 random cycles.

2 Cause and fix
===============

A keeper makes the flop's next state its own present state. The
synthesized netlist has no such register, so the sign-off's equivalence
check finds nothing to pair it with and cannot decide it, although nothing
that it compares depends on the flop. A spare flop whose next state is a
constant is decided.

The D pin now takes the scan enable, as SE does. It is timed from the
``scan_en`` port in mode ``scan`` and held at 0 by the case analysis of mode
``func``, like every SE pin, so the flow's unconstrained-endpoint check still
passes without being narrowed, and the flop loads 0 and keeps it. The 168
keepers are gone. With that change ``signoff run signoff/fred.toml --only
equiv,rtl,constrained`` passed all three, the rtl check as a full proof, and
``make ci-flow`` reported ``constraints, macros and supplies clean`` in both
modes.

3 Figures of the trial
======================

The layout figures of the trial against release 1.1 (run signoff-110) are
listed below. The worst setup path of mode ``func`` at global route was a
32-bit increment of an event counter in the register unit. The layout with
the scan enable on D, with the groups in the same places, closed at +64.8 ps
in the flow's own final timing, so the loss was not read as a cost of the
groups' places, and no cause was established beyond that path.

.. table:: Keeper trial against release 1.1

   ========================== ============ ============ ============ ============
   Figure                     fred 1.1     fred trial   eco 1.1      eco trial
   ========================== ============ ============ ============ ============
   Setup, func SS             +63.9 ps     +31.4 ps     +62.4 ps     +31.4 ps
   Hold, worst                +12.3 ps     +12.4 ps     +11.1 ps     +11.3 ps
   Port-register skew, func   10.3 ps      24.9 ps      10.2 ps      24.7 ps
   Clock pin slew at TT       44.8 ps      44.7 ps      48.8 ps      46.7 ps
   Cell area                  10,582 um2   10,676 um2   10,642 um2   10,736 um2
   Power at TT                53.40 mW     53.90 mW     53.62 mW     54.12 mW
   ========================== ============ ============ ============ ============

The farthest cell from a group was 20.6 um on the placed and 19.5 um on the
routed layout.

4 Fault case
============

``make spare-check-fault`` breaks a copy of the placed layout with the scan
enable on D (``tests/cases/spare_faults.tcl``): the groups of the west quarter
moved half the core east, a spare NAND's output given a working load, a spare
input left open, a flop's D tied low and dont_touch taken off a spare. The
check failed on each, as it must.

.. code-block:: text

   donttouch    spare_c08_buf is not dont_touch
   outputs      spare_c08_nand0/Y of an unused spare drives _058412_/A
   inputs       spare_c08_nor1/B is open
   flops        spare_c08_flop0/D is not on scan_en
   reach        12222 cells lie more than 25 um from a spare group, ... at 80.68 um
   floorplan check (placed): 5 faults
   floorplan check failed on the broken spare groups, as it must
