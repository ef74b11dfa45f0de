lane-route-2: the lane signs off
================================

The lane from lane-route-1, with its layout unchanged and its RTL carrying
the reset-seeded check enables and the better tests, was run through every
group of the sign-off command again, with ``--record``. The verdict line
was::

   SIGNOFF PASS rawenc_lane: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

================================  ================  ================
Item                              lane-route-1      lane-route-2
================================  ================  ================
mutants, all (bar 26 of 30)       23                26
mutants, control (bar 14 of 20)   20                19
gatesim                           fail (assertion   pass, 24 of 24
                                  from random
                                  start)
record                            no row            14 figures
                                                    written
verdict                           FAIL              PASS
================================  ================  ================

Every layout and timing figure is as in lane-route-1 (setup +29.6 ps at
SS, hold +9.6 ps at FF, IR drop 0.23%, DRC and LVS clean), and
``runs/signoff.csv`` now holds the recorded row. The RTL check rests on
proof for all but 1,018 of 23,159 compare points, which the command
settled over 20,000 random cycles (the estimators' quantizer levels).
