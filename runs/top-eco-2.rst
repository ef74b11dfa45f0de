top-eco-2: release 1.1, SRAM clock gates on release 1.0's routed top
====================================================================

This is the layout of release 1.1. ``make eco`` rebuilds release 1.0's top
with the frozen scripts (``make top``, the layout of top-route-4) and runs
``flow/scripts/sram_gate_eco.tcl`` on its routed database as the ``eco``
flow variant. The script reads the routed top at both corners, extracts it,
and notes each SRAM's clock arrival, the figure that the gates must keep.
It then puts an ICG before each SRAM, enabled by the SRAM's ``ce_in`` with
``test_mode`` as the test enable (from the test enable net of the nearest
existing clock gate), and chooses the gate's tap and drive. The candidates
are the nets on the SRAM's release 1.0 clock path up to four levels above
it, each with seven gate sizes, judged on placement estimates against
release 1.0 under the same estimate. New cells are placed with every
release 1.0 cell locked, the incremental router wires the changed nets,
and repair on extracted wires runs in rounds (``tools/eco_repair.tcl``)
until a round changes nothing. The script fails on any net left without
wires. Fill goes back in, and the flow's final report and GDS steps finish
the variant.

Gates and clock arrivals
------------------------

Every gate landed one level above the SRAM's release 1.0 driver, on that
buffer's input net. For the four SRAMs whose buffer drove them alone, the
gate takes the buffer's place and the buffer is removed. The arrivals are
the script's own, on the flow's extraction, latest at SS and earliest at
FF, against release 1.0 measured the same way in the same session. Hold
buffers count the cells of hold repair on the buffer chains that end at
the SRAM's data, address and control pins.

============  ==========  ======================  ===================  ===================  ============
SRAM          Gate        Tap                     SS, ps (1.0)         FF, ps (1.0)         Hold buffers
============  ==========  ======================  ===================  ===================  ============
``lane[0]``   ICGx4       ``clknet_leaf_11_clk``  430.9 (426.3, +4.6)  223.2 (223.0, +0.2)  0 (0)
``lane[1]``   ICGx5       ``clknet_6_3__f_clk``   394.1 (386.3, +7.8)  206.4 (204.9, +1.5)  0 (0)
``lane[2]``   ICGx5       ``clknet_6_9__f_clk``   389.4 (384.7, +4.6)  205.6 (205.1, +0.5)  0 (0)
``lane[3]``   ICGx4       ``clknet_leaf_21_clk``  439.7 (437.4, +2.3)  230.8 (232.3, -1.5)  18 (18)
``lane[4]``   ICGx3       ``clknet_4_0__f_clk``   335.0 (333.1, +1.8)  173.2 (173.9, -0.7)  0 (0)
``lane[5]``   ICGx5       ``clknet_leaf_20_clk``  433.2 (430.3, +2.9)  228.6 (229.8, -1.3)  14 (14)
``lane[6]``   ICGx6p67DC  ``clknet_5_8_0_clk``    353.2 (352.3, +0.9)  183.8 (186.8, -3.0)  0 (0)
``lane[7]``   ICGx3       ``clknet_5_4_0_clk``    373.5 (369.4, +4.1)  190.7 (190.5, +0.2)  0 (0)
``stage[0]``  ICGx3       ``clknet_8_5__f_clk``   499.1 (496.7, +2.3)  262.3 (263.1, -0.9)  260 (260)
``stage[1]``  ICGx3       ``clknet_8_6__f_clk``   483.2 (478.3, +4.8)  251.2 (250.6, +0.6)  233 (233)
============  ==========  ======================  ===================  ===================  ============

At FF, where the SRAMs' 50 ps input hold is judged, every SRAM is clocked
within 3.0 ps of release 1.0, and no hold buffer was added or removed at
any SRAM input. At SS the arrivals are 0.9 to 7.8 ps later. The estimate
that chose the gates was 1.7 to 4.1 ps from release 1.0. On ``lane[1]``
the routed wires put it 5.2 ps later at SS than the estimate did, and the
next size up (ICGx6p67DC) would have been 8.8 ps early by estimate.

Moving an SRAM's 25 fF clock pin off a net of the tree takes that load off
the net, so the other sinks of six nets are now clocked earlier. The
largest effect is under ``clkbuf_9_1__f_clk``, which drove ``lane[3]``'s
SRAM: the merger's output registers below it are clocked 21.7 ps earlier
at SS. The rounds of repair found four endpoints short of the 5 ps hold
margin at FF after the first routing (worst +1.7 ps) and added four hold
buffers, and the second round changed nothing:

::

   ECO round 1: 4 cells added or resized
   ECO round 2: 0 cells added or resized

Results
-------

The sign-off command passed on release 1.1 (``rawenc_eco``, 30 checks,
recorded with ``--record``), against the top's limits and the ECO's own
goals. Release 1.0's lane and top were signed off again on the same
build and gave the figures of lane-route-3 and top-route-4 unchanged.

::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 4 changes
           note: clock_tree: frozen.except allows 24 changes
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS rawenc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=======================================  =========================  ============================
Figure                                   Release 1.0 (top-route-4)  Release 1.1
=======================================  =========================  ============================
Placed standard cells                    31,901                     31,911 (14 added, 4 removed)
Cells resized or moved (frozen)                                     0 and 0, 60 nets rerouted
Setup, func, SS                          +62.6 ps                   +62.7 ps
Hold, func, FF                           +5.3 ps                    +3.0 ps
Setup, shift, SS                         +687.8 ps                  +687.7 ps
Port registers from the mean arrival     19.9 ps                    8.0 ps
Clock skew, top's registers, SS          49.5 ps                    32.0 ps
Power, workload, TT                      153.6 mW                   127.7 mW (goal 139)
Static IR drop, VDD / VSS                1.17% / 1.17%              0.70% / 0.71%
Router violations                        0                          0
DRC, LVS                                 clean                      clean
Bench slice cycles, header latency       297, 408                   297, 408
Mutants, all / control                   27 of 30, 17 of 20         27 of 30, 17 of 20
Flat setup / hold (flat-3 and this run)  +24.3 / +7.2 ps            +24.3 / +5.8 ps
SLVT share                               0.5%                       0.5%
=======================================  =========================  ============================

The six surviving mutants are release 1.0's (3, 5, 8, 92, 104 and 109),
none of them in the patched lines. Both mutants that the draw put in the
patch were caught, one of them (the stage SRAM's gated clock stuck at 1)
by the clock check of the SRAM models. Hold at FF fell by 2.3 ps, on the
paths whose launch clock came earlier when the SRAM loads left their nets.
The flat figures come from ``make flat-timing-eco`` on the flow's
extraction. ``test_mode`` gained the ten gates' test enables, and the
worst slew of the top at SS is now on one of them (sign-off's electrical
check, func mode):

::

   Pin                                        Limit        Slew       Slack
   lane[6].u_buffer.u_sram.u_gate.u_cell/SE    0.320000    0.250641    0.069359 (MET)

Power falls as predicted in run top-eco-1, SRAM by SRAM:

================================================================  ===============  =============  ===============
Group or SRAM                                                     Release 1.0, mW  Predicted, mW  Release 1.1, mW
================================================================  ===============  =============  ===============
``lane[0]`` SRAM                                                  3.162            0.480          0.480
``lane[1]`` SRAM                                                  3.163            0.480          0.480
``lane[2]`` SRAM                                                  3.158            0.478          0.478
``lane[3]`` SRAM                                                  3.160            0.479          0.479
``lane[4]`` SRAM                                                  3.162            0.479          0.479
``lane[5]`` SRAM                                                  3.162            0.479          0.479
``lane[6]`` SRAM                                                  3.158            0.475          0.475
``lane[7]`` SRAM                                                  3.162            0.479          0.479
``stage[0]`` SRAM                                                 3.181            1.044          1.044
``stage[1]`` SRAM                                                 3.197            1.060          1.060
Ten SRAMs                                                         31.67            5.93           5.93
Clock tree buffers and gates                                      3.37             3.34           3.27
Registers                                                         6.43             6.43           6.43
Other standard cells                                              2.01             2.01           2.01
Top's own instances                                               43.48            17.71          17.64
Whole macro, tiles and the specification's SRAM figures included  153.56           127.80         127.72
================================================================  ===============  =============  ===============

The groups come from ``scripts/power_groups.py`` on each run's instance
table. The predicted clock group is release 1.0's with the gates added and
the four buffers removed, which is how the prediction counted them. The
measured clock group is a further 0.07 mW lower, because six nets of the
tree no longer drive an SRAM clock pin.

What went unchecked: the arrivals above are the flow's extraction, not
sign-off's, and sign-off reports the worst slack and not each SRAM's
arrival. Crosstalk was not analyzed, as for release 1.0.
