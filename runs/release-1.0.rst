release-1.0: both levels pass the release bars from a clean checkout
=====================================================================

Commit 48f5764 was cloned into an empty folder, with an empty build
folder, and built and signed off there on 15 cores::

   make signoff SIGNOFF_FLAGS=--release
   make views

``make signoff`` built both levels to GDS, ran the sign-off command with
``--release`` at the lane and then at the top, and then ran our own checks.
The release runs were these two sign-off runs, so the command was not run
a second time after ``make views``. The views only add files under
``build/views/`` that no sign-off run reads. The verdict lines were::

   SIGNOFF PASS rawenc_lane: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS rawenc: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

Both passed ``record`` (16 and 17 figures within 2% of
``runs/signoff.csv``) and ``lock``. The final DEFs of both
levels and the lane's Liberty views were byte for byte those of the
working build that made lane-route-3 and top-route-4. The GDS files
differ only in their time stamps, and each was judged again here.

==================================  ==========================  ==========================
Figure                              README (lane-route-3,       release-1.0
                                    top-route-4, flat-3)
==================================  ==========================  ==========================
Setup, func, SS, lane / top         +29.6 / +62.6 ps            +29.6 / +62.6 ps
Hold, FF, lane / top                +9.6 / +5.3 ps              +9.6 / +5.3 ps
Shift setup, SS, top                +687.8 ps                   +687.8 ps
Power, workload, TT, lane / top     9.261 / 153.6 mW            9.261 / 153.6 mW
IR drop, lane / top                 0.23% / 1.17%               0.23% / 1.17%
Die area, lane / top                8,742.4 / 104,845.4 um2     8,742.4 / 104,845.4 um2
Placed cells, lane / top            31,930 / 31,901             31,930 / 31,901
Mutants, lane / top                 26 of 30, 20 of 20 /        26 of 30, 20 of 20 /
                                    27 of 30, 17 of 20          27 of 30, 17 of 20
Coverage, top, lines / branches     99.5% / 99.1%               99.5% / 99.1%
Flat setup / hold                   +24.3 / +7.2 ps             +24.3 / +7.2 ps
Loop slacks, packer / fullness      +235.6 / +103.3 ps          +235.6 / +103.3 ps
SLVT share, lane / top              14.4% / 0.5%                14.4% / 0.5%
Scan shift                          38 chains, 71,413 flops     38 chains, 71,413 flops
Scale round trip                    8 cycles                    8 cycles
Views read-back                     setup +55.0, hold +8.1 ps   setup +55.0, hold +8.1 ps
==================================  ==========================  ==========================

No figure differs. The four-state reset check passed as well.

==============================================  ==========
Step                                            Wall time
==============================================  ==========
Lane, synthesis to GDS and views                0 min 50 s
Top, synthesis to GDS                           0 min 59 s
Sign-off of the lane, ``--release``             10 min 31 s
Sign-off of the top, ``--release``              24 min 8 s
Own checks (round trip, reset, flat timing,     4 min 54 s
Vt share, scan shift of both levels)
``make views`` with its read-back check         2 min 6 s
Whole run                                       43 min 34 s
==============================================  ==========

The top's sign-off spent most of its time in the DRC deck (1,448 s) and
the mutant group (1,248 s), which ran side by side.
