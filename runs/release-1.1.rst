release-1.1: the lane, release 1.0's top and release 1.1 pass the release bars
==============================================================================

Commit 4942957 was cloned into an empty folder, with an empty build
folder, and built and signed off there on 15 cores::

   make signoff SIGNOFF_FLAGS=--release
   make views

``make signoff`` built the lane and release 1.0's top to GDS, built
release 1.1 on that top with the ECO script, ran the sign-off command with
``--release`` at the lane, at release 1.0's top and at release 1.1, and
then ran our own checks on both releases. The release runs were these
three sign-off runs, so the command was not run a second time after
``make views``, which only adds files under ``build/views/`` that no
sign-off run reads. The verdict lines were::

   SIGNOFF PASS rawenc_lane: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS rawenc: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   SIGNOFF PASS rawenc_eco: 31 passed; not applicable: antenna, rebuilt,
   faults

All three passed ``record`` (16, 17 and 17 figures against
``runs/signoff.csv``) and ``lock``. The final DEFs of the lane, release
1.0's top and release 1.1, and the lane's Liberty views, were byte for
byte those of the working build that made lane-route-3, top-route-4 and
top-eco-2.

==================================  ==========================  ==========================
Figure                              README (top-eco-2 and the   release-1.1
                                    release 1.0 runs)
==================================  ==========================  ==========================
Setup, func, SS, lane / 1.0 / 1.1   +29.6 / +62.6 / +62.7 ps    +29.6 / +62.6 / +62.7 ps
Hold, FF, lane / 1.0 / 1.1          +9.6 / +5.3 / +3.0 ps       +9.6 / +5.3 / +3.0 ps
Shift setup, SS, 1.0 / 1.1          +687.8 / +687.7 ps          +687.8 / +687.7 ps
Power, workload, TT, 1.0 / 1.1      153.6 / 127.7 mW            153.6 / 127.7 mW
IR drop, lane / 1.0 / 1.1           0.23% / 1.17% / 0.71%       0.23% / 1.17% / 0.71%
Placed cells, lane / 1.0 / 1.1      31,930 / 31,901 / 31,911    31,930 / 31,901 / 31,911
Cells added, removed, moved (1.1)   14, 4, 0                    14, 4, 0
Mutants, release 1.1                27 of 30, 17 of 20          27 of 30, 17 of 20
Bench, slice cycles / header        297 / 408                   297 / 408
Flat setup / hold, 1.0 / 1.1        +24.3 / +7.2, +24.3 /       +24.3 / +7.2, +24.3 /
                                    +5.8 ps                     +5.8 ps
SLVT share, lane / top              14.4% / 0.5%                14.39% / 0.51%
Scan shift, 1.0 and 1.1             38 chains, 71,413 flops     38 chains, 71,413 flops
Views read-back, 1.0 / 1.1          +55.0 / +8.1, +55.0 /       +55.0 / +8.1, +55.0 /
                                    +5.8 ps                     +5.8 ps
==================================  ==========================  ==========================

No figure differs. The four-state reset check passed on both releases'
RTL, and the scale round trip was 8 cycles.

==============================================  ==========
Step                                            Wall time
==============================================  ==========
Lane, top and release 1.1, synthesis to GDS     about 2 min 30 s
and the lane's views
Sign-off of the lane, ``--release``             about 10 min 30 s
Sign-off of release 1.0's top, ``--release``    24 min 45 s
Sign-off of release 1.1, ``--release``          24 min 28 s
Own checks of both releases                     9 min 0 s
``make views``, both releases, with read-back   4 min 13 s
Whole run                                       75 min 23 s
==============================================  ==========

The first two rows come from the time of the clone and of the lane's
report, since the build and the lane's run print no time of their own.
