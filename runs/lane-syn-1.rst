lane-syn-1: first synthesis of the lane and the estimator count
===============================================================

The lane was synthesized at the slow corner with the project's synthesis
script (LVT and SLVT, registers kept, DFFHQNx1 flops, 889 ps clock from the
lane's functional constraints). Only the number of estimators was changed
between the three runs, through the lane's ``ESTIMATORS`` parameter.

=========== ====== ========= =========== ===================
Estimators  Cells  Registers Area (um2)  Worst slack (ps)
=========== ====== ========= =========== ===================
2           21,100 6,901     3,687       -23.8
4           23,681 7,285     4,047       -30.1
6           26,056 7,669     4,395       -32.5
=========== ====== ========= =========== ===================

Each estimator costs about 1,240 cells and 192 registers. Six estimators
bring the lane nearest its planned 26,000 cells, so ``ESTIMATORS`` is 6 and
the candidates are the current index plus -3 to +3. The count is lower than
a first version of the RTL suggested (31,900 cells with four estimators),
because the transpose-store rows and coefficient-store entries now write
through their own clock gates instead of through hold multiplexers on 5,120
bits.

The slacks are the synthesis tool's estimate with ideal clocks and fan-out
wire loads, before any repair. The worst path runs through the column
pass's adder tree (``u_colpass.u_dct``).

With scan flops counted at their scan twin's size, the lane holds about
4,950 um2 of cells, which at 58% starting utilization gives a tile of
93.6 x 93.4 um, not the 83 x 82 um of the first estimate.

Not checked in this run: placement, clock tree, and the SLVT share, which
is measured after repair.
