lane-place-1: the lane tile placed at 889 ps
============================================

The lane was floorplanned from its synthesized area with scan flops counted
at their scan twin's size (4,953.8 um2) at 58% utilization, which gives a
core of 92.502 x 92.340 um (342 rows) and a die of 93.582 x 93.420 um.
Every one of the 361 pins sits on the south edge, grouped by interface.
After the floorplan every flop was swapped for SDFHx1, and after global
placement the flops were stitched by location into four chains of 1,917 and
1,918 flops.

==============================  =========================
Figure                          Value
==============================  =========================
Cells after synthesis           26,056 (7,669 registers)
Utilization, placed             59.6%
SLVT share, placed              19.7% (limit 32%)
WNS / TNS after global place    0 / 0 ps
Worst path after legalization   +19.3 ps
Packer loop (pointer to word)   +260.1 ps
==============================  =========================

The worst path after legalization runs through the column pass's odd
half (``u_colpass.u_dct.o0[1]`` to ``odd5_a[24]``). The packer loop is timed
inside the lane only. The flat figure across the hierarchy waits for the
routed views.

The stitched, placed netlist was proved equal to the RTL with ``scan_en``
held at 0 and the scan outputs taken off both designs (51 s). The early
sign-off run on the placed DEF passed every check that it runs (lock,
placement taps, sdc, constrained, exceptions) in both modes.

Not done in this run: clock tree, routing and hold.
