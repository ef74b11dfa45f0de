release-1.4: revision B1 and releases 1.0 to 1.3 from one command
==================================================================

Commit 23c89be was cloned into an empty folder, on a machine whose
build folders were all empty, and built and signed off there on 15
cores and 47 GB::

   make signoff SIGNOFF_FLAGS=--release
   make views THREADS=8

``make signoff`` ran as one uninterrupted command. Its scheduler built
all eight configurations' layouts, ran the own checks of every release
and the sign-off command with ``--release`` on all eight configurations,
side by side within the budget, each lane before its top and every run
at the thread count that its table pins. It ended with exit 0 after
233 minutes (3 h 53 min, from 23:15:37 to 03:08:37 UTC). No file of the clone was changed. The verdict lines were::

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
   SIGNOFF PASS rawenc_revb1: 31 passed; not applicable: antenna, rebuilt,
   faults

Each run passed ``lock`` and ``record`` against ``runs/signoff.csv``
(16 or 17 figures each), and revision B1's ``frozen`` group passed all
16 items against revision B's routed top. The build of revision B1 held
the rebuilt revision B to the digests of release 1.3's own build before
the change (58 items, base profile) and revision B1 to them after it
(58 items, metal profile). This release was built on a machine other
than the one that made release 1.3 and run revb1-1, so the digests also
show that the layouts rebuild there cell for cell and layer for layer.
No final DEF was compared byte for byte with a working build, since this
machine had none.

The schedule
------------

The table is ``make release-summary`` on the run's record; minutes count
from the command's start, and ``Peak GB`` is the largest resident memory
of the run's processes that the scheduler saw.

================  =======  ==========  =======  =======  ====  ============
Run               Threads  Start, min  Minutes  Peak GB  Exit  Verdict
================  =======  ==========  =======  =======  ====  ============
build_lane        8        0           2        0.78     0     -
build_lane_revb   8        2           2        0.81     0     -
rawenc_lane       7        2           26       16.82    0     SIGNOFF PASS
build_lane_1g2    8        4           2        0.79     0     -
build_top_revb    8        6           3        1.30     0     -
build_top_revb1   8        9           3        0.77     0     -
build_top         8        12          3        1.37     0     -
build_eco         8        14          1        1.33     0     -
build_top_1g2     8        16          3        1.46     0     -
checks_1_0        4        19          10       6.21     0     -
checks_1_1        4        19          8        6.15     0     -
checks_revb       4        27          10       6.54     0     -
rawenc_lane_revb  7        28          25       13.74    0     SIGNOFF PASS
checks_revb1      4        29          8        6.66     0     -
checks_1g2        4        37          12       7.21     0     -
rawenc            8        49          59       16.29    0     SIGNOFF PASS
rawenc_lane_1g2   7        53          29       17.30    0     SIGNOFF PASS
rawenc_revb1      7        82          63       14.50    0     SIGNOFF PASS
rawenc_revb       8        108         58       16.56    0     SIGNOFF PASS
rawenc_eco        7        145         68       15.62    0     SIGNOFF PASS
rawenc_1g2        7        166         67       16.99    0     SIGNOFF PASS
================  =======  ==========  =======  =======  ====  ============

The figures
-----------

==================================  ==========================  ==========================
Figure                              README (revb1-1 and the     release-1.4
                                    earlier releases)
==================================  ==========================  ==========================
Setup, func, SS, revision B1 top    +77.4 ps                    +77.409 ps
Hold, FF, revision B1 top           +2.3 ps                     +2.326 ps
Power, workload, TT, revision B1    126.37 mW                   126.37 mW
Bench, revision B1, cycles a slice  297 / 408                   297 / 408
/ header latency
Cell area, revision B1 top          5,574.8 um2                 5,574.8 um2
Setup, func, SS, revision B lane /  +19.5 / +77.4 ps            +19.548 / +77.402 ps
top
Hold, FF, revision B lane / top     +0.7 / +2.3 ps              +0.715 / +2.326 ps
Power, revision B lane / top        9.07 / 126.36 mW            9.0711 / 126.36 mW
Setup / hold, release 1.0 lane      +29.6 / +9.6 ps             +29.624 / +9.576 ps
Setup / hold / power, release 1.0   +62.6 / +5.3 ps, 153.6 mW   +62.570 / +5.339 ps,
top                                                             153.56 mW
Setup / hold / power, release 1.1   +62.7 / +3.0 ps, 127.7 mW   +62.692 / +3.037 ps,
                                                                127.72 mW
Setup / hold, grade lane            +31.5 / +9.3 ps             +31.456 / +9.282 ps
Setup / hold / power, grade top     +37.7 / +9.0 ps, 136.6 mW   +37.660 / +9.035 ps,
                                                                136.58 mW
Flat setup / hold, revision B1      +14.9 / +1.1 ps             +14.9 / +1.1 ps
Loops, revision B1, fullness /      +77.6 / +257.4 ps           +77.6 / +257.4 ps
packer
Scan shift, revision B1 top         38 chains, 71,637 flops     38 chains, 71,637 flops
==================================  ==========================  ==========================

The own checks
--------------

Each check run of the scheduler ended with exit 0. Release 1.0 and 1.1:
flat timing, Vt share, scan shift at both levels, the scale round trip
and the four-state reset check. ``checks-1g2``: the same on the grade,
with the bench's clock grid. ``checks-revb``: flat timing, the floorplans
with the spare grid, the added cells by class and the SRAM clock leads,
whose bad input (release 1.1's routed top) failed as it should.
``checks-revb1`` on revision B1's routed top:

.. code-block:: text

   FIGURE flat_wns_ps 14.9
   FIGURE fullness_loop_slack_ps 77.6
   FIGURE packer_loop_slack_ps 257.4
   FIGURE flat_hold_ps 1.1
   vt_share: PASS
   SCAN PASS: 38 chains, 71637 flops
   reset_xcheck: PASS
   SRAM FF lane\[5\].u_buffer.u_sram.u_macro: ... lead 61.1 ps over lane[5].u_buffer.store_offset[0]$_DFFE_PP_/CLK
   ok: 34 spares taken by the change, each holding one of its cells, left out of the tie and load checks
   added_cells: rawenc: worst hold slack 3.11 ps at FF, worst setup slack 37.68 ps at SS

The SRAM clock leads of revision B1 run from 61.1 to 76.2 ps at FF,
against revision B's 61.1 to 76.1 ps in ``checks-revb`` of the same run.

The views
---------

``make views THREADS=8`` ran in the same clone from 02:48:46 UTC, once
release 1.1's sign-off run had ended, beside the grade's top, and took
25 min 32 s. It wrote and read back the hand-off views of all five
releases and exited with status 2, because revision B's read-back fails
its setup tolerance as in release 1.3; ``signoff/pending`` lists it as
``views-revb``. The read-back's timing lines were:

==========================  ==============================  ==============================
Release                     Setup at SS, views / flow       Hold at FF, views / flow
==========================  ==============================  ==============================
1.0 (``rawenc``)            +55.0 / +54.9 ps, pass          +8.1 / +8.1 ps, pass
1.1 (``rawenc_eco``)        +55.0 / +54.9 ps, pass          +5.8 / +5.8 ps, pass
1.2 (``rawenc_1g2``)        +25.3 / +24.8 ps, pass          +11.1 / +11.1 ps, pass
1.3 (revision B)            +68.6 / +64.1 ps, fails by      +3.2 / +3.1 ps, pass
                            4.5 ps against 1 ps
1.4 (revision B1)           +37.5 / +37.7 ps, pass          +3.2 / +3.1 ps, pass
==========================  ==============================  ==============================

Every other item of each read-back (files, constraints, GDS instances,
pins on their edges, supplies, obstructions and each corner's own
Liberty) passed, and no port arc passes through an SRAM at either
corner.

What is open
------------

* The sign-off command's mutant group still names six survivors at
  revision B1's top, the ones of revision B (top 3, 5, 8, 92, 104 and
  109); run mutants-1 proves top 8 equivalent and leaves the others open.
* The read-back of revision B's views (``views-revb``) and the comparison
  of its views with the routed top in the open timer
  (``views-revb-sta``) stay in ``signoff/pending`` with their figures.
* Revision B1's clock-to-output arcs of ``out_data[58]`` and
  ``out_data[48]`` stay 14.8 and 13.4 ps later at SS than revision B's
  views, where every other arc is within 1.5 ps of them, as run revb1-1
  gives them. This is not a miss of revision B1's read-back, which
  compares its views with the flow's timing of revision B1 and passes.
