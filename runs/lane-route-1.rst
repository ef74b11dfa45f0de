lane-route-1: the lane routed, and its first full sign-off run
==============================================================

The lane went from lane-place-1 through the clock tree, repair at the slow
and fast corners, global and detailed routing, fill and the GDS, and the
sign-off command then ran every group on it. Each stage took under half a
minute on 8 threads.

==============================  =========================
Figure                          Value
==============================  =========================
Placed cells (no fill or taps)  31,930
Cell area, utilization          5,552 um2, 65.4%
Global-route overflow           0
Router violations               0
Setup slack, func, SS           +29.6 ps
Hold slack, func, FF            +9.6 ps
Clock latency, skew             242 ps, 13.2 ps
Clock slew at registers         23 ps (limit 60)
Port skew                       6.4 ps
Power, workload, TT             9.26 mW
Static IR drop                  0.23% (limit 1%)
DRC, LVS                        clean (16,767 stock markers)
==============================  =========================

The verdict was SIGNOFF FAIL on three items::

   FAIL  mutants   all: 76.667 % (at least 85), 23 of 30 caught
   FAIL  gatesim   synth/test=workload: fails from seed3: %Error:
                   rate_control.v:392: Assertion failed in
                   rawenc_tb.dut.u_rate.lane_reported_twice
   ERROR record    runs/signoff.csv has no row for rawenc_lane

The gate-level runs start from random and all-ones states, and the top's
RTL checks were enabled by a register that could start set, so a check
fired before the reset had acted. The enables now start at 0 and are set by
the first reset, which makes random-start runs with assertions pass in our
own simulation. The gate-level check itself has not been rerun on that
change. Better tests in the config run's decisive phase later took the lane's
mutant score to 26 of 30 (bar 26) and 19 of 20, with four survivors left:
three that change nothing at the ports in effect (a clock gate on the
inverted clock that loads stable data, and two reset values reloaded
before use) and one room condition that no input sequence was found to
reach. The record row still needs a run with ``--record``.

Every other group passed, among them equivalence, the RTL match, structure,
crossings, placement, routing, grid, power, IR drop, DRC, LVS, every timing
check in both modes at SS, TT and FF, and coverage (100% of lines and
branches).
