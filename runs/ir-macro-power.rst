=======================================
Run ir-macro-power: macro power for IR
=======================================

1 Cause
=======

After run B of the first sign-off and a denser grid, the static drop was
still over its 2% limit on both rails:

.. code-block:: text

   fail drop/VDD: 2.07 % (at most 2) at g_dest[3].u_stage.u_ram_p1_hi.u_macro
   fail drop/VSS: 2.34 % (at most 2) at g_dest[3].u_stage.u_ram_p1_hi.u_macro

The kit's view of the 128x64 macro charges 1.345 pJ on every edge of each of
its two clock pins, about 7.7 mW a macro at 1.125 GHz, and the limits add the
specification's 1.5 mW to each instance on top. The specification sets the
macro's power for IR analysis at 1.5 mW at full activity, so the drop was
computed with about six times that figure in every macro.

2 Fix
=====

The sign-off now reads a copy of the macro view without its internal power
tables, written at build time by ``signoff/macro_power_view.tcl`` (every
timing table and the leakage unchanged), so each macro counts with the
specification's 1.5 mW. The script fails on a view that has no internal
power group.

3 Result
========

``signoff run --only power,ir`` on the same routed layout gave the figures
below.

.. table:: Power and drop before and after

   ==================== ============== ==============
   Figure               Before         After
   ==================== ============== ==============
   power at TT (mW)     176.1          55.2
   macro power (mW)     154            32.9
   drop, worst rail     2.34%          1.01%
   ==================== ============== ==============

Both figures rest on a typical-only macro view and on the specification's
assumption, so they are estimates. No whole sign-off run has been made with
this view yet.
