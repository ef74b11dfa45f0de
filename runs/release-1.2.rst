release-1.2: all five configurations pass the release bars
==================================  ======================================  ===========================
Figure                              README (grade-2, releases 1.0 and 1.1)  release-1.2
==================================  ======================================  ===========================
Setup, func, SS, lane / 1.0 / 1.1   +29.6 / +62.6 / +62.7 ps                +29.6 / +62.6 / +62.7 ps
Hold, FF, lane / 1.0 / 1.1          +9.6 / +5.3 / +3.0 ps                   +9.6 / +5.3 / +3.0 ps
Setup, func, SS, grade lane / top   +31.5 / +37.7 ps                        +31.5 / +37.7 ps
Hold, FF, grade lane / top          +9.3 / +9.0 ps                          +9.3 / +9.0 ps
Shift setup, SS, grade top          +632.4 ps                               +632.4 ps
Power, workload, 1.0 / 1.1 / 1.2    153.6 / 127.7 / 136.6 mW                153.56 / 127.72 / 136.58 mW
Power, grade lane, a tile           10.263 mW                               10.26 mW
IR drop, grade lane / top           0.35% / 0.73%                           0.35% / 0.73%
Synth cells, grade lane / top       25,885 / 26,134                         25,885 / 26,134
Placed cells, grade lane / top      32,201 / 33,787                         32,201 / 33,787
Router violations, DRC              0, 0                                    0, 0 at all five
Mutants, grade top                  27 of 30, 17 of 20                      90.0%, 85.0%
Bench, slice cycles / header        297 / 408                               297 / 408
Flat setup / hold at 833 ps         +24.8 / +9.5 ps                         +24.8 / +9.5 ps
Loops at 833 ps, fullness / packer  +104.2 / +249.2 ps                      +104.2 / +249.2 ps
SLVT share, grade lane / top        15.6% / 3.24%                           15.62% / 3.24%
Scan shift, grade top               38 chains, 71,413 flops                 38 chains, 71,413 flops
Scale round trip, 833 ps            8 cycles                                8 cycles
==================================  ======================================  ===========================

No figure differs. The own checks of releases 1.0 and 1.1 gave the
figures of release-1.1 again (flat +24.3 / +7.2 and +24.3 / +5.8 ps,
SLVT 14.39% and 0.51%, 38 chains). On the grade, the four-state reset
check passed with 10,437 core cycles and 869 ring cycles checked, the
floorplan checks of the grade's lane (59.9% placed from a start of 58%,
SLVT 27.2% at placement) and top met all their targets, and the edge-grid
check found no ``ring_clk`` edge on a ``clk`` edge at 889 or 833 ps (the
nearest 0.2 ps apart). The read-back of all three releases' hand-off
views passed with 0 failures; the grade's top gives a mean ``clk``
arrival of 452.5 ps at SS and 266.7 ps at FF in ``func``.

The sign-off power of ``rawenc_1g2`` is 136.58 mW, the same figure as in
grade-2: the sign-off command still leaves out the SRAM views' bus-pin
energy (about 0.93 mW at 833 ps), so the README's 'tool:' row stands
after this retry.

==============================================  ==========
Step                                            Wall time
==============================================  ==========
Lane, synthesis to GDS and views, and its       16 min 48 s
sign-off
Sign-off of release 1.0's top                   25 min 2 s
Build of release 1.1 and its sign-off           25 min 20 s
Build of the grade's lane and its sign-off      11 min 42 s
Build of the grade's top and its sign-off       32 min 9 s
Own checks of releases 1.0, 1.1 and 1.2         21 min 18 s
``make signoff`` in all                         132 min 19 s
``make views``, three releases, with read-back  8 min 24 s
Whole run                                       140 min 44 s
==============================================  ==========

The step rows come from the times at which each sign-off report was
written, since the builds print no time of their own; the build of each
configuration ran just ahead of its sign-off.
