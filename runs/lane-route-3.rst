lane-route-3: the lane signs off with the outline goal and the mended bench
===========================================================================

The lane was rebuilt from a clean build folder with the flow of commit
f4bcc77, whose lane steps are those of lane-route-2, and gave the same
layout. The sign-off configuration now includes the specification's
outline goal (die area at most 8,743 um2), and the testbench steps its
random gaps and stalls by value (see below). Every group of the sign-off
command was run with ``--record`` at 6 jobs. The verdict line was::

   SIGNOFF PASS rawenc_lane: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

``record`` wrote its 14 figures, and ``runs/signoff.csv`` did not change,
so every recorded figure equals lane-route-2's.

================================  ================  ================
Item                              lane-route-2      lane-route-3
================================  ================  ================
goals, die area (at most 8,743)   not in limits     8,742.43 um2
mutants, all (bar 26 of 30)       26                26
mutants, control (bar 14 of 20)   19                20
mutant 106 (``advance`` stuck     survived          caught by
at 1 in ``count_event``)                            ``saturate``
coverage, lines / branches        100% / 100%       100% / 100%
gatesim                           24 of 24          24 of 24
setup SS / hold FF                +29.6 / +9.6 ps   +29.6 / +9.6 ps
IR drop, power (TT workload)      0.23%, 9.261 mW   0.23%, 9.261 mW
whole run, wall time              not recorded      20 minutes
================================  ================  ================

Mutant 106 survived lane-route-2 although our own simulation caught it.
The cause was the testbench, not an ordering race. Its draw function took
the xorshift state as an ``inout`` argument, and in the sign-off command's
simulator build, which splits C functions, the state came back reset on
every call. Every draw then hit, so the ``gaps N`` and ``ready N`` steps
made no gap and no stall in any of the command's simulations. The state
is now passed by value and written back by the caller, and a run that
expected more than 20 misses and saw none fails. With the old form kept
beside the new guard, the bench group failed four tests (for example
``gaps``: 3,564 draws, 2,138 misses expected, none made), which shows
that the guard works. With the fix, ``saturate`` stalls the output and
catches the mutant.

The four survivors of the ``all`` draw (4, 9, 15 and 17) are the kinds
that lane-route-1 describes: the ``rows_held`` room condition, a clock
gate on the inverted clock, and two reset values of the quantizer that
are loaded again before use. Nothing in this run was skipped.
