revb1-1: revision B1, the slice number on spare cells
=====================================================

Revision B1 is revision B's routed top with the slice number in bits 39:36
of header word 1, made from 30 spare logic cells and four spare flops by a
change of metal alone (``make top-revb1``). It gives SIGNOFF PASS as
``rawenc_revb1`` with all 30 checks that apply, against the locked limits
and its own goals. The lane tile and its views are revision B's.

What the change is
------------------

``flow/scripts/slice_number_eco.tcl`` reads revision B's routed top and
finds the cut point by query. Each queue entry's bit 36 to 39 and the port
register take ``back_data[k]`` through one AND3 that forms its complement,
and the change ANDs the field's complement into that AND3's input with the
most setup slack, which ORs the field onto ``back_data[k]``:

.. code-block:: text

   ECO cut: bit 36, complement _15162_ from _31768_; _31768_/A (slack 279.6 ps) on net _15155_ from _31761_
   ECO cut: bit 37, complement _15172_ from _31778_; _31778_/A (slack 315.2 ps) on net _15167_ from _31773_
   ECO cut: bit 38, complement _15182_ from _31788_; _31788_/A (slack 285.7 ps) on net _15177_ from _31783_
   ECO cut: bit 39, complement _15192_ from _31798_; _31798_/A (slack 305.0 ps) on net _15187_ from _31793_
   ECO signal: BACK_VALID_N is net _09899_ from u_merger.back_valid$_DFF_P_
   ECO signal: RESET is net net28290 from load_slew28296
   ECO signal: HEADER1_N is net _14717_ from _31323_

The decode of header word 1 already exists as an OR2 of back_kind's
registers, and the core reset is taken from the buffer of its tree that
feeds the merger, one stage before the merger's own. The counter is
written out gate by gate in ``eco/slice_number_cells.txt``: the advance
and the core reset act through the last gates before the flops, each bit
selecting between its count and its step with one AO22 and being cleared
by one NOR2, and the step goes from 15 to 1. Equivalence with the patched
RTL's synthesis passes, register by register.

The merger's back stage and the decode lie at x = 275 to 360 um in
revision B, not at the band's east end. The groups at x = 277 um (g05,
g14) are therefore in reach with the six from 328 to 430 um. The change
took 34 cells in seven groups:

=========  ===================================  ===============================================================
Group      Used                                 Left
=========  ===================================  ===============================================================
spare_g05  mux, nor, oai, inv_x1, inv_x4, flop  nand, aoi, buf_x2, buf_x4, clock_gate
spare_g06  aoi, nor, oai, inv_x1, inv_x4        nand, mux, buf_x2, buf_x4, clock_gate, flop
spare_g07  nand, mux, nor, oai, inv_x4, flop    aoi, inv_x1, buf_x2, buf_x4, clock_gate
spare_g08  nand, oai                            aoi, mux, nor, inv_x1, inv_x4, buf_x2, buf_x4, clock_gate, flop
spare_g14  nor, oai, inv_x1, inv_x4, flop       nand, aoi, mux, buf_x2, buf_x4, clock_gate
spare_g15  mux, nor, oai, inv_x1, inv_x4, flop  nand, aoi, buf_x2, buf_x4, clock_gate
spare_g16  nand, mux, nor, oai                  aoi, inv_x1, inv_x4, buf_x2, buf_x4, clock_gate, flop
=========  ===================================  ===============================================================

``doc/spare_cells.rst`` (``make spare-table``) gives each used group's
cells and what remains in each region. The band keeps at least 11 of each
logic kind and 14 flops, the west region all of its six groups.

Placement on the spares, the attempts
-------------------------------------

Each group holds one cell of each kind, so a change of 30 gates spreads
over several groups 24 to 51 um apart, and the weak drivers of the spares
(single-strength gates, the flops' QN) set the timing. The attempts, each
read at SS on the flow's extraction after routing:

========================================================  ===========  =============================================
Attempt                                                   Setup        What decided the next
========================================================  ===========  =============================================
Six groups of the plan, a ripple counter with the         -108.5 ps    the counter ran 11 gates through groups up
advance first                                                          to 150 um apart; the field's OAIs at 379 um
                                                                       missed by 60.7 ps
Eight groups, advance and reset folded into the selects   -35.8 ps     the reset reached four selects from one NOR2
Selects driven by four-times inverters                    (router)     three end-of-line faults at g06's AO22 and
                                                                       NAND2, under three held M2 wires; both left
                                                                       out
A delay model in placement                                +26.4 ps     sign-off's slew 347 to 419 ps on 9 pins
                                                                       (limit 320 ps), nets of 156 to 175 um
Limits on each net's span by its driver                   -49.5 ps     carries spread over 150 um; sign-off read
                                                                       +36.5 ps with the flow 10% slower a gate
Reset last, field bound beside the AND3s, carries off     +37.7 ps     kept
the inverters, the timer's refinement
========================================================  ===========  =============================================

The kept placement starts from an anneal of the weighted wire and is then
refined cell by cell on the timer's placement estimate, with the wires'
R and C scaled by 1.25 to match the routed delays of an earlier build
(704 ps estimated against 829 ps routed on one path). Its worst change
path is the carry chain, flop to flop through seven gates:

.. code-block:: text

   worst slack max 37.7                          (6_final_ss.rpt, flow's extraction)
   startpoint spare_g05_flop, endpoint spare_g07_flop
   views +37.5 ps, flow +37.7 ps, difference -0.2 ps   (make views-revb1)

Routing with the rest held
--------------------------

``flow/scripts/eco_routing.py`` writes a scratch DEF in which the changed
nets are the only regular nets. Every other net within 20 um of them is a
special net whose wires are rectangles, and the three nets that only gain
loads (the decode, back_valid's complement and the reset) keep their old
wires as fixed wiring of their own. The router joined the new loads to
them, routed the 51 other nets on M2 to M4 with no violation, and kept
every fixed wire, which the splice checks. It left eight loops where a
branch meets an old wire of the same net (two nets, the reset with 28.5
um in rings). 54 nets changed and 1,982 um of wire was added.

The digests of release 1.3's build hold the result: revision B rebuilt
matches all 58 items, and revision B1 changes the top's M1, V1, M2, V2,
M3, V3 and M4 only, seven masks. Cells, pins, the outline, the tile and
every layer from V4 up are release 1.3's.

.. code-block:: text

   top layer M4           changed (allowed) 181805 -> 182609: 7 removed, 811 added
   compared 58 items with eco/release_1.3.digests, profile metal
   changed masks at the top: 7 (M1 V1 M2 V2 M3 V3 M4)
   PASS

Sign-off's ``frozen`` check agrees: 16 items, no cell added, removed,
resized or moved, 54 nets rerouted, and the layers from V4 to M9 unchanged.

Timing of the changed paths
---------------------------

``make eco-paths-revb1`` times each changed net's worst path before and
after on sign-off's netlists and extraction (``build/check/revb1_paths``).
The cut nets lost about 150 ps of their 290 to 325 ps of setup slack, and
the worst path through any changed net keeps +98.0 ps at SS and +47.7 ps
of hold at FF. No hold repair was needed.

====================  ===============  =====  ==============  =====  ================  =====
Net                   Setup SS before  after  Hold FF before  after  Wire before (um)  after
====================  ===============  =====  ==============  =====  ================  =====
``_15155_`` (cut 36)  289.9            146.7  73.9            127.0  1.9               30.6
``_15177_`` (cut 38)  299.6            132.4  89.1            156.0  2.8               54.2
``_14717_`` (decode)  172.2            117.1  116.6           103.1  4.5               120.2
``net28290`` (reset)  190.8            131.0  128.8           140.8  73.0              194.4
``_09899_``           206.5            101.0  27.3            59.0   15.8              83.1
====================  ===============  =====  ==============  =====  ================  =====

Against revision B
------------------

==================================  =============  =============
Figure                              Revision B     Revision B1
==================================  =============  =============
Setup at SS, sign-off               +77.4 ps       +77.4 ps
Hold at FF, sign-off                +2.3 ps        +2.3 ps
Setup at SS, flow's timing          +64.1 ps       +37.7 ps
Flat setup / hold at 889 ps         +14.9 / +1.1   +14.9 / +1.1
Power on the workload, TT           126.36 mW      126.37 mW
Cell area                           5,574.8 um2    5,574.8 um2
Spare cells in use                  none           34
SLVT share                          3.86%          3.86%
SRAM clock leads at FF              61.1 to 76.2   61.1 to 76.2
Bench, cycles a slice / latency     297 / 408      297 / 408
==================================  =============  =============

Sign-off's worst setup path is revision B's own, so its figure did not
move. The power goal is 126.56 mW. Flat timing's worst paths lie in the
tiles. The own checks all passed: flat timing, Vt share, scan shift
through 38 chains and 71,637 flops (the counter's four among them), the
four-state reset check with the counter known after the reset
(``reset-xcheck-revb1``, which fails on a counter the reset leaves), the
SRAM clock lead, the floorplan with its spare grid (told the 34 spares
that the change took), and the added cells, whose classes are revision B's.

What is open
------------

* Two clock-to-output arcs of the views moved more than the read-back's
  1 ps: ``out_data[58]`` by +14.8 ps and ``out_data[48]`` by +13.4 ps at
  SS (+7.3 and +6.4 ps at FF). The change's new wires run beside the
  inverter net of those outputs' paths in the merger and add 2.6 fF of
  extracted capacitance to it. Every other port arc and the clock
  insertion are revision B's within 1.5 ps; the view's minimum period
  rose from 824.9 to 851.3 ps with the counter's path. The port budgets
  still pass at sign-off.
* The flow's timing reads the change's paths 40 ps harsher than sign-off
  does, and flat timing takes the flow's extraction, so it is the flow's
  +37.7 ps that bounds the change.
* The release run of all eight configurations from a clean clone was not
  made in this run.
