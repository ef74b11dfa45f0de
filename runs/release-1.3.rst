release-1.3: revision B and releases 1.0 to 1.2 pass the release bars
======================================================================

Commit ba5fe60 was cloned into an empty folder, with an empty build
folder, and built and signed off there on 15 cores::

   make signoff SIGNOFF_FLAGS=--release
   make views

``make signoff`` built all seven configurations to GDS in 20 minutes
(releases 1.0 and 1.1, the 1.2 GHz grade, and revision B's lane and
top), and its recipe then ran the sign-off command with ``--release`` on
the lane and on release 1.0's top, one after the other at 8 cores each.
At that pace the other five runs would not have ended within the
session, since a top's ``drc`` group now takes about 50 minutes. The
recipe was therefore stopped after its second run had started, and its
remaining commands ran from the same clone with the same arguments but
their core counts, side by side, each lane before its top: release 1.1
(``-j 4``), the grade's lane then top (``-j 3``, ``-j 4``), revision B's
lane then top (``-j 3``, ``-j 5``), the recipe's own checks once release
1.0's top was done, and ``make views`` (``THREADS=3``) while the last two
tops ran. The power of the grade's top is again 136.58 mW, so the
sign-off command still leaves out the SRAM views' bus-pin energy and the
README's 'tool:' row stands after this retry. No file of the clone was changed. The verdict lines were::

   SIGNOFF PASS rawenc_lane: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS rawenc: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   SIGNOFF PASS rawenc_eco: 31 passed; not applicable: antenna, rebuilt,
   faults
   SIGNOFF PASS rawenc_lane_1g2: 29 passed; not applicable: macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS rawenc_1g2: 31 passed; not applicable: antenna, rebuilt,
   faults
   SIGNOFF PASS rawenc_lane_revb: 29 passed; not applicable: macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS rawenc_revb: 31 passed; not applicable: antenna, rebuilt,
   faults

Each run passed ``lock`` and ``record`` against ``runs/signoff.csv``
(16 or 17 figures each). The final DEFs of revision B's lane and top were byte
for byte those of the working build that made revb-3.

==================================  ==========================  ==========================
Figure                              README (revb-3 and the      release-1.3
                                    earlier releases)
==================================  ==========================  ==========================
Setup, func, SS, revision B lane /  +19.5 / +77.4 ps            +19.5 / +77.4 ps
top
Hold, FF, revision B lane / top     +0.7 / +2.3 ps              +0.7 / +2.3 ps
Power, workload, TT, revision B     9.07 / 126.4 mW             9.07 / 126.36 mW
lane / top
Cell area, revision B lane / top    5,255.4 / 5,574.8 um2       5,255.4 / 5,574.8 um2
Power, releases 1.1 / 1.2           127.7 / 136.6 mW            127.72 / 136.58 mW
Flat setup / hold, revision B       +14.9 / +1.1 ps             +14.9 / +1.1 ps
Loops, revision B, fullness /       +77.6 / +257.4 ps           +77.6 / +257.4 ps
packer
Flat setup / hold, 1.0 / 1.1 /      +24.3 / +7.2, +24.3 /       +24.3 / +7.2, +24.3 /
grade                               +5.8, +24.8 / +9.5 ps       +5.8, +24.8 / +9.5 ps
SLVT share, revision B lane / top   11.9% / 3.9%                11.95% / 3.86%
Scan shift, revision B lane / top   4 chains, 7,694 flops /     4 chains, 7,694 flops /
                                    38 chains, 71,637 flops     38 chains, 71,637 flops
SRAM clock lead at FF, revision B   61.1 to 76.1 ps             61.1 to 76.1 ps
Views read back, revision B, setup  +68.6 / +3.2 ps, setup      +68.6 / +3.2 ps, setup
/ hold                              fails by 4.5 ps             fails by 4.5 ps
==================================  ==========================  ==========================


The own checks of the recipe all passed: flat timing, Vt share, scan
shift, the scale round trip (8 cycles) and the four-state reset check on
the releases, ``checks-1g2`` with the bench's clock grid, and
``checks-revb`` with the floorplans and spare grid, the added cells by
class and the SRAM clock leads, whose bad input (release 1.1's routed
top) failed as it should. ``make views`` built and read back the views of
all four releases: releases 1.0, 1.1 and 1.2 passed with 0 failures, and
revision B failed on its setup tolerance as in revb-3::

   FAIL: timing: func setup at SS, views +68.6 ps, flow +64.1 ps, difference +4.5 ps
   views_check: FAIL, 1 failures

==============================================  ==========
Step                                            Wall time
==============================================  ==========
All seven builds, synthesis to GDS, views and   20 min
flat timing
Sign-off of the lane, alone at ``-j 8``         24 min
Sign-off of release 1.0's top, ``-j 8``         62 min
Release 1.1, ``-j 4``, side by side             111 min
The grade's lane and revision B's lane,         77 and 76 min
``-j 3`` each, side by side
The grade's top and revision B's top            86 and 108 min
Own checks of all releases                      64 min
``make views``, four releases, with read-back   27 min
Whole run                                       4 h 25 min
==============================================  ==========

The step rows come from the times at which each report was written. The
side-by-side runs shared the 15 cores, so their times are longer than
alone, and the whole run took longer than the four hours that the job
allows for it.

