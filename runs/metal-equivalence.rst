=========================================================
Run metal-equivalence: the equivalence job of fred_metal
=========================================================

1 Cause
=======

The metal change of ``fred_metal`` makes the RTL register
``u_regs.credit_error_q`` (STATUS bit 17, CREDIT_ERROR) out of the spare flop
``spare_c56_flop0`` of the routed ``fred_eco`` layout, and the flop keeps its
own name (Run metal-change, section 1). The equivalence checker matches the
registers of the netlist with those of the RTL by name, through the register
list of the synthesis stages, which names ``u_regs.credit_error_q$_DFF_P_``,
a cell that the layout lacks. ``make metal-equivalence`` at commit 04bb5f9
found no partner for the flag's register. Its read path into
``u_bridge.held_rdata[17]`` stayed undecided, no relation between the
registers was found, 4,786 registers of the reference stayed unknown, and
the job ended with no answer (exit 2).

2 Fix
=====

The edit script (``eco/metal_edit.tcl``) now writes the pair that it makes
beside its list of spares, from the flop that it chose for the flag.

.. code-block:: text

   build/metal/layout/1_metal_edit.pairs
   spare_c56_flop0 u_regs.credit_error_q QN inverted

The flop stores the flag itself, but gives it on QN alone, so its output is
the inverted register, as for every scan flop of the layout. The job of
``fred_metal`` reads the file, names the spare flop, pin and polarity in the
copy of the synthesis stages that guides the checker, and adds one output
per pair (``paired_0``) to both copies: the inverted register in the
reference and the net on ``spare_c56_flop0/QN`` in the netlist. The output
is needed because the checker takes the stages as a guide only, so a wrong
pair there ends with no answer, not with a difference. With the output, a
wrong cell or polarity shows at a port. The notes of Tools of the flow
(section 3) give the details.

``metal-equivalence`` joined ``METAL_SIGNOFF_CHECKS``, the list that ``make
signoff-fred_metal`` runs after the sign-off. ``make
metal-equivalence-fault`` runs the same job with the flop named for
``u_regs.ticket_empty_q``, another STATUS flag, and passes only if the job
ends not equivalent (exit 1) with the difference at a ``paired_`` output.
Every equivalence job now runs on 4 threads.

The edit ran again because its script changed. Its database, lists of nets
and spares and its report came out byte-identical to those of the clean
build of release 1.2, so the route and finish stages did not run again, and
the final DEF, netlist, SPEF and GDS are unchanged (same SHA-256).

3 Results
=========

The runs below were made in one build of release 1.2. The checker's own
lines are kept in ``tools/eqcheck/excerpts/metal-equivalence.txt``. The make
time includes the reference (before) or the edit stage (after). The fault
case names the flag flop for ``u_regs.ticket_empty_q``.

.. table:: Equivalence of fred_metal with the patched RTL

   ============================= ======= ============ ============== ==== ======= ======= =======
   Target                        Commit  Pairs        Verdict        Exit Checker make    Threads
   ============================= ======= ============ ============== ==== ======= ======= =======
   ``metal-equivalence``         04bb5f9 none         no answer      2    99.5 s  103.8 s 8
   ``metal-equivalence``         2c59c3e the edit's   proved         0    11.6 s  18.5 s  4
   ``metal-equivalence-fault``   2c59c3e wrong        not equivalent 1    54.9 s  58.5 s  4
   ============================= ======= ============ ============== ==== ======= ======= =======

The fault case differed at ``paired_0`` in frame 12 of its trace, and make
ended with the line below.

.. code-block:: text

   equivalence: the wrong pairing was refuted, as it must be

``make eco-equivalence`` and ``make equivalence`` were run once with the new
job script and no pairs. Both proved, in 15.2 s and 13.1 s of checker time
on 4 threads.

While the job was written, copies of it were tried by hand on 4 threads
each, most of them two at a time. They are listed below.

.. table:: Trials on copies of the job

   ================================================== =============== =======
   Change to the copy                                 Verdict         Checker
   ================================================== =============== =======
   the flag's row of the register list names the flop proved          12.2 s
   the same row with polarity same                    no answer       99.9 s
   the row of ticket_empty_q names the flop           no answer       109.7 s
   registers paired one to one                        refused at once 0 s
   flop named for ticket_empty_q, with the output     not equivalent  55.9 s
   the edit's pair, polarity same, with the output    not equivalent  43.1 s
   ================================================== =============== =======

Registers paired one to one are refused beside the reference's one x value,
which the job lets take any value.

4 Not checked
=============

``make signoff`` and ``make signoff-fred_metal`` were not run, so the new
entry of ``METAL_SIGNOFF_CHECKS`` has not run inside the sign-off target.
``make ci`` was not run. The fault case covers one wrong register in one
run, and the wrong polarity was refuted only on a copy by hand. The output
compares the flop's QN with the register, and the rest of the proof rests on
the checker's own matching, as for ``fred`` and ``fred_eco``. As in every job
of the project, ``scan_en`` is held at 0, so the spare flop's scan inputs
are not compared. The edit stage ran on the flow's 8 threads
(``flow/settings.tcl``), which every stage hash includes.
