RAW encoder integration notes
=============================

The RAW encoder reaches the SoC as one hard macro, ``rawenc``, of
457.92 x 228.96 um on ASAP7. It holds eight copies of the lane tile
``rawenc_lane``, two fakeram_256x128 staging SRAMs and eight
fakeram7_128x64 code SRAMs. Signals route on M2 to M7, the power grid goes
up to M9, and the M9 straps are the macro's supply pins, which the SoC
feeds from the microbumps above it. The core clock ``clk`` runs at
1.125 GHz and the register ring at 100 MHz on its own clock ``ring_clk``.

What the block does at its ports is given in the RAW encoder interface,
and how it is built in the RAW encoder specification. The figures here come
from the top's layout of run top-route-4 and the lane's of run lane-route-3
(the layout of lane-route-2, unchanged), as ``make views`` writes them.
The sections below give what each later release changes. At 1.125 GHz
the SoC should take revision B2, and at 1.2 GHz the grade's second top
(runs revb2-1 and 1g2b-1). Both mend the register ring's reset, and
neither has been through a release run from a clean clone yet, so neither
has a release number. The last releases are 1.4 (revision B1) and 1.2.

Views
-----

``make views`` writes the views below into ``build/views/``. From a clean
checkout it first builds both levels to GDS, and it ends with the
read-back check below.

===================================  ==============================================
File                                 Contents
===================================  ==============================================
``rawenc.gds``                       The whole top, with the lane's layout merged
                                     as eight instances of ``rawenc_lane``. The
                                     SRAM cells are empty, because the kit's
                                     fakerams have no layout.
``rawenc.lef``                       Abstract: signal pins on their edges, ``VDD``
                                     and ``VSS`` as M9 straps, M1 to M8 obstructed
                                     over the whole outline.
``rawenc_ss.lib``,                   Timing models at SS (0.63 V, 100 C) and FF
``rawenc_ff.lib``                    (0.77 V, 0 C).
``rawenc.v``                         Routed netlist of the top, the tiles as
                                     instances of ``rawenc_lane``.
``rawenc_lane.v``                    Routed netlist of the lane.
``rawenc.spef``                      Extracted parasitics of the top.
``rawenc_lane.spef``                 Extracted parasitics of the lane, which apply
                                     to each of the eight instances.
``rawenc_func.sdc``,                 Constraints of the functional and the scan
``rawenc_shift.sdc``                 shift mode.
``rawenc_lane.lef``,                 The lane's views that the top was built and
``rawenc_lane_ss.lib``,              timed with.
``rawenc_lane_tt.lib``,
``rawenc_lane_ff.lib``
===================================  ==============================================

The folder also holds the logs of the sessions that wrote the views and
the lane's by-products (its model constraints and a SPEF for each corner,
all from one extraction), and ``work/`` holds what only feeds the top's
views.

The two Liberty corners are written in sessions of their own, because with
several corners loaded the fast model would get the slow clock-to-output.
They are written from the functional constraints without
``set_driving_cell``, since a driver on the clock port would be counted
into every arc. Every arc is timed against ``clk`` or ``ring_clk``. Each
output arc appears twice, with late and with early times (the early group
carries ``sdf_cond : "1'b1"``), and a timer takes them as parallel arcs,
the later for setup and the earlier for hold.

The layout tool's own abstract also lists short slivers of the M1, M2, M6
and M8 straps at the east and west edges as supply pins. The hand-off LEF
keeps its signal pins, and ``scripts/abstract_lef.py`` writes the supply
pins and the obstruction again.

The constraints under ``constraints/`` count the port budgets from the
mean clock arrival at the registers, which they find through the sign-off
command's ``at_mean_arrival``. The hand-off SDC files are those
constraints read on the routed top at both corners and written out again
by the timer (``scripts/handoff_sdc.tcl``). Each port delay then names the
register nearest that mean as its ``-reference_pin``, so the files read
without the sign-off command. They carry no comments, and the reason for
each exception stands in the constraints under ``constraints/``.

Read-back check
~~~~~~~~~~~~~~~

``make views-check`` reads the views back and holds them to the flow's own
results and to the pin plan. The timer is OpenROAD, reading the hand-off
netlist, the cells' and SRAMs' Liberty, the lane's views, ``rawenc.spef``
and ``rawenc_func.sdc``. The check fails on a missing file, an unparsed
report or any mismatch. ``make views-check-bad`` runs it on a copy of the
LEF with ``in_valid`` moved to the north edge, and passes only when the
check fails for that pin, which it did.

The read-back matches the flow's own timing, which extracts the wires with
the layout tool. The sign-off command extracts the same layout itself and
read it 7.6 ps better in setup (+62.6 against +55.0 ps at SS) and 2.8 ps
worse in hold (+5.3 against +8.1 ps at FF) in top-route-4. We did not trace
that difference path by path, so an integrator timing with these views
should count on the smaller of the two margins.

==========================  =======================================  ==========================
Item                        Compared with                            top-route-4
==========================  =======================================  ==========================
Setup slack, func, SS       the flow's final report, within 1 ps     +55.0 ps read back,
                                                                     +54.9 ps in the flow
Hold slack, func, FF        the flow's final report, within 1 ps     +8.1 ps read back,
                                                                     +8.1 ps in the flow
Signal pins                 netlist ports and GDS labels, by name    221 in each
                            and direction
Pin placement               the plan's edge, layers and span, and    every pin
                            each GDS label on its LEF shape
Supply pins                 M9 only, full height, labelled in the    42 straps each
                            GDS
Obstructions                M1 to M7 closed over the outline         M1 to M8 closed
GDS instances               each level's netlist, master by master   31,919 at the top,
                                                                     31,930 in the tile
Liberty arcs, SS and FF     an arc against its own clock at every    every port but 18
                            port, ``ring_clk`` for the ring and
                            chain 37
Liberty corners             FF clock-to-output below SS              329.2 against 560.6 ps
                                                                     (``out_valid``)
Constraints                 both modes, their clocks, nothing that   as planned
                            needs the sign-off command
==========================  =======================================  ==========================

The 18 ports without an arc are the 16 ignored upper bits of the pixel
fields (``in_data`` bits ``16p+12`` to ``16p+15``), which nothing reads,
and ``test_mode`` and ``scan_en``, which the functional mode holds at 0.
The shift constraints are checked for their clocks only, and are not
timed by this check. The tile views are not compared with the tile's
layout here, since the lane's own sign-off covers them.

Pins
----

Every signal pin is a minimum-width shape at the die edge. The input
stream enters at the west edge between the staging SRAMs, the output
stream leaves at the east edge, and the clocks, resets, ring and scan
pins sit in the south edge's centre channel between tile columns 1 and 2.
Each group alternates between its two layers.

=====  ======================================  ======  ======================  ===========
Edge   Ports, in order from the low end        Layers  Span                    Pitch
=====  ======================================  ======  ======================  ===========
West   ``in_data[0]`` to ``in_data[63]``,      M4, M6  y 93.42 to 135.54 um    0.592 um
       ``in_last``, ``in_ready``,                      (the band)
       ``in_valid``
East   ``out_data[0]`` to ``out_data[63]``,    M4, M6  y 93.42 to 135.54 um    0.592 um
       ``out_last``, ``out_ready``,                    (the band)
       ``out_valid``
South  ``scan_in[0]`` to ``scan_in[37]``,      M3, M5  x 243.164 to            0.072 to
       ``ring_*``, ``clk``, ``rst_n``,                 255.164 um (the         0.156 um
       ``test_mode``, ``scan_en``,                     centre channel)
       ``scan_out[0]`` to ``scan_out[37]``
=====  ======================================  ======  ======================  ===========

The south pins sit on the tracks of their layers, so their spacing varies.
``clk`` lies on M5 at x = 249.36 um, near the middle of the channel, where
the clock tree's root is.

Supplies and power grid
-----------------------

``VDD`` and ``VSS`` are each 42 straps on M9, 2 um wide and the full
height of the die, 10.8 um apart. The ``VSS`` straps lie at x = 3 to 5 um
plus multiples of 10.8 um, and the ``VDD`` straps 3 um east of them. Below
them the top has 2 um straps on M8 every 10.8 um, 0.544 um straps on M7
every 5.4 um, M5 and M6 straps every 4.32 um and the cell rails on M1 and
M2. The tiles are joined from M7 to their own M6 supply pins, and the SRAMs
from M5 to their M4 pins. No signal of the top uses M8 or M9.

The top's IR analysis was fed from the SoC's microbump array as the
specification states it. Bump sites are 21.6 um apart along a row, one over
every second strap pair, in five rows 45.792 um apart, with the middle row
on the band. ``VDD`` and ``VSS`` alternate along each row and from row to
row, which gives 53 ``VDD`` and 52 ``VSS`` bumps. Each bump's 12 um pad
lands on 12 um of its own rail's strap, and the analysis feeds the rail at
seven points 2 um apart along that piece (``scripts/feed_points.py``).

===  ==============  =====================================  =====================================
Row  Centre, y (um)  ``VDD`` bumps, x (um)                  ``VSS`` bumps, x (um)
===  ==============  =====================================  =====================================
0    22.896          7.0 + 43.2k, k = 0 to 10               25.6 + 43.2k, k = 0 to 9
1    68.688          28.6 + 43.2k, k = 0 to 9               4.0 + 43.2k, k = 0 to 10
2    114.48          as row 0                               as row 0
3    160.272         as row 1                               as row 1
4    206.064         as row 0                               as row 0
===  ==============  =====================================  =====================================

The drop figures below hold for this feed. A sparser or shifted bump map
must be analysed again.

Clocks
------

``clk`` and ``ring_clk`` are asynchronous to each other and may come from
unrelated sources. Every crossing between them passes a two-flop
synchronizer under a handshake, and is bounded to one core period
(889 ps) each way.

=============  ============  ===================  ===================  =========================
Clock          Period        Insertion, SS        Insertion, FF        Mean arrival, SS, TT, FF
=============  ============  ===================  ===================  =========================
``clk``        0.889 ns      280.8 to 441.2 ps    171.3 to 271.1 ps    437.1, 324.7, 260.6 ps
               (10 ns in
               shift)
``ring_clk``   10 ns         227.9 to 243.6 ps    138.1 to 148.7 ps    271.1, 198.6, 157.4 ps
=============  ============  ===================  ===================  =========================

The insertion delays are the Liberty models' shortest and longest clock
tree paths from the pin, at 20 ps of input slew and a rising edge. The mean
arrival is what the port budgets count from, as sign-off measured it in
top-route-4. It is taken over the top's own registers, midway between
early and late with the 5% derates, behind the BUFx4 driver that the
constraints put at the pin. The SoC should therefore clock the logic on
the far side of each port at the block's mean arrival, and then has the
whole budget below. The hand-off constraints chose their reference
registers on the views' own extraction, which puts the mean of ``clk`` at
430.3 ps at SS and 255.8 ps at FF.

The block keeps its own port registers close to that mean, and sign-off
holds them within 5% of the period (44.45 ps for ``clk``). In top-route-4
the ``clk`` port registers lie within 19.9 ps of the mean at SS, 16.1 ps at
TT and 14.3 ps at FF, and the ``ring_clk`` ones within 6.6 ps. The top's
own registers have a skew of 49.5 ps at SS. The tiles' clock pins are
reached early (from 195.2 ps at SS in the flow's final report), because
each tile's own tree adds about 200 to 230 ps at SS.

At sign-off the top met setup by 62.6 ps at SS and hold by 5.3 ps at FF in
the functional mode, and shift setup by 687.8 ps at SS (top-route-4).

Resets
------

=====================  =================================  =====================================================
Reset                  Kind                               Effect of this reset alone
=====================  =================================  =====================================================
``rst_n``              active low, asynchronous, passed   The core reset starts two cycles after ``rst_n``
                       through a two-flop synchronizer    falls and ends four cycles after the synchronizer
                       on ``clk``                         releases it. ``in_ready`` and ``out_valid`` are 0
                                                          from its first cycle. Slices in flight are abandoned,
                                                          a partly sent output slice too, the fullness and the
                                                          framing error clear, and the core reloads its
                                                          configuration from the ring before it codes again.
``ring_rst_n``         active low, synchronous to         The chain and the ring registers return to their
                       ``ring_clk``, timed like the       defaults, a request not yet acknowledged is
                       other ring inputs                  withdrawn and the refused bit clears. The status
                                                          keeps its value, the core keeps its working
                                                          configuration, and traffic goes on. Releases 1.0
                                                          to 1.4 clear the status until the core's next
                                                          copy.
=====================  =================================  =====================================================

In scan test (``test_mode`` at 1) the core reset comes straight from
``rst_n``. At power-on the SoC should go through these steps:

#. Start ``clk`` and ``ring_clk``, and hold ``rst_n`` and ``ring_rst_n``
   low. ``rst_n`` must be low across at least two rising edges of ``clk``,
   so that the synchronizer is sure to see it.
#. Once both resets have been low across four rising edges of ``ring_clk``,
   release ``ring_rst_n`` at a ``ring_clk`` edge. Only then have the ring's
   synchronizers and its copy of the status taken the core's reset values.
   A ring strobe in the next ring cycle is taken.
#. If the defaults do not suit, shift the configuration in (486 cycles of
   ``ring_shift``, chain bit 0 first) and pulse ``ring_update``. The
   pending bit stays at 1 while the core is in reset.
#. Release ``rst_n``. From the first cycle after the core reset ends
   ``in_ready`` may be 1, and a beat taken then is beat 1 of a slice. The
   core asks for its configuration only once its reset has ended, so the
   update of step 3 serves that reload, the pending bit clears, and the
   first slice is coded at the configured index.
#. Reset the write DMA's stream with ``rst_n``, because an output slice
   abandoned by a core reset is never completed.

Port budgets
------------

The budgets are the specification's, counted from the mean clock arrival
at the block's registers. The maximum is what the logic outside may take,
and the minimum of 0 keeps every port's hold check. Every input is
assumed to be driven by a BUFx4_ASAP7_75t_L, and every port to see a load
of 5 fF.

==============================================  ============  =============  ======
Ports                                           Clock         Outside, ps    Mode
==============================================  ============  =============  ======
``in_valid``, ``in_data``, ``in_last``,         ``clk``       0 to 355       func
``in_ready``
``out_valid``, ``out_data``, ``out_last``,      ``clk``       0 to 310       func
``out_ready``
``ring_rst_n``, ``ring_shift``,                 ``ring_clk``  0 to 5000      func
``ring_update``, ``ring_capture``,
``ring_si``, ``ring_so``, ``scan_in[37]``,
``scan_out[37]``
``scan_in[36:0]``, ``scan_out[36:0]``           ``clk``       0 to 444,      func
                                                              hold only
``rst_n``                                       none          reaches the    func
                                                              synchronizer
                                                              within 889
``test_mode``, ``scan_en``                      static        held at 0      func
every port but the three below                  own clock     0 to 5000      shift
``rst_n``, ``test_mode``, ``scan_en``           static        held at 1      shift
==============================================  ============  =============  ======

For example, the fabric read port may take up to 355 ps of the 889 ps
cycle, counted from the block's mean arrival, to present a beat on
``in_data``, and it must not change the beat before that arrival.

Scan
----

The block has 38 scan chains, every flop on one of them. ``test_mode`` at
1 opens every clock gate and passes ``rst_n`` straight to the core reset.
``scan_en`` at 1 shifts. In shift both clocks run at 100 MHz, ``rst_n``
is held at 1, and each chain shifts on its own clock's rising edge. The
kit's scan flops have only an inverted output, so a chain may hold the
complement of what was shifted in.

=========  =================================  ============  ==================
Chains     Contents                           Clock         Flops a chain
=========  =================================  ============  ==================
0 to 31    chain ``4k + c`` runs through      ``clk``       1,917 (c = 0 to 2),
           lane ``k``'s chain ``c``                         1,918 (c = 3)
32 to 35   the top's ``clk`` flops            ``clk``       1,816
36         the top's ``clk`` flops            ``clk``       1,817
37         the register ring                  ``ring_clk``  980
=========  =================================  ============  ==================

A full load takes 1,918 shift cycles, 19.2 us at 100 MHz. Our scan shift
check (``make scan-shift-top``) passed on the routed netlist of
top-route-4, with its tiles, shifting every one of the 38 chains at the
lengths above, 71,413 flops in all.

Power and IR drop
-----------------

Power is taken on the testbench's sustained workload at TT. The top counts
each tile at the power of the lane's own sign-off run, once that run is
linked to the tile GDS that the top merged.

=================================  ==========================================  ===================
Level                              Power, workload, TT                         Run
=================================  ==========================================  ===================
Lane tile, each                    9.261 mW                                    lane-route-3
Whole macro, tiles included        153.6 mW                                    top-route-4
=================================  ==========================================  ===================

Of the macro's 153.6 mW, the eight tiles take 74.1 mW, the SRAMs 67.7 mW
(31.7 mW in their views and the specification's 36 mW on top) and the
top's own standard cells 11.8 mW, of which 6.4 mW is in registers and
3.4 mW in the clock tree and clock gates.

The static drop of 3% per rail is shared between the levels, because their
drops add: 2% for the top and 1% inside a tile. The lane drops 0.229%
(1.6 mV, lane-route-3). On the bump feed above, the top drops 1.17% on
``VDD`` and 1.17% on ``VSS`` (8.2 mV, at the code SRAMs of lanes 7 and 2,
top-route-4). Added to the tile's worst drops, the two levels take 1.40%
and 1.39% of the 3% for each rail.

Release 1.1
-----------

Release 1.1 is release 1.0's routed top with a clock gate before each of
the ten SRAMs, so that an SRAM is clocked only in the cycles that access
it. Nothing changes at the boundary. The outline, the 221 signal pins, the
M9 supply straps and the obstructions are release 1.0's, and the sign-off
run of release 1.1 holds the ports, pins, pin order, outline and the
placement of every release 1.0 cell. The tiles and their views are the
same files. ``make views`` writes release 1.1's views into
``build/views/eco/`` under the same names as above and reads them back
with the same check.

Each gate is enabled by its SRAM's own chip enable (``ce_in``), and
``test_mode`` at 1 opens it like the block's other clock gates. Each takes
its clock one level above the buffer that drove its SRAM in release 1.0,
and its drive is chosen so that the SRAM's clock arrives within 3.0 ps of
release 1.0's at FF and 0.9 to 7.8 ps later at SS (run top-eco-2). Moving
the SRAMs' 25 fF clock pins off six nets of the tree made the other sinks
of those nets earlier, among them the port registers of the output stream
and ``in_ready``. The netlist, SPEF and Liberty models therefore differ
from release 1.0's although the pins do not, and an SoC that timed with
release 1.0 should take all of release 1.1's views.

=======================================  ===================  ===================
Figure                                   Release 1.0          Release 1.1
=======================================  ===================  ===================
Power, workload, TT, whole macro         153.6 mW             127.7 mW
Setup, func, SS, at sign-off             +62.6 ps             +62.7 ps
Hold, func, FF, at sign-off              +5.3 ps              +3.0 ps
Port registers from the mean arrival     19.9 ps              8.0 ps
Static IR drop of the top, VDD / VSS     1.17% / 1.17%        0.70% / 0.71%
Mean arrival of ``clk``, hand-off        430.3 / 255.8 ps     428.0 / 255.0 ps
constraints, SS / FF
``clk`` insertion, Liberty, SS           280.8 to 441.2 ps    282.0 to 443.4 ps
``clk`` insertion, Liberty, FF           171.3 to 271.1 ps    170.5 to 271.0 ps
Views read back, setup / hold            +55.0 / +8.1 ps      +55.0 / +5.8 ps
=======================================  ===================  ===================

These port arcs moved by more than 2.5 ps, at the smallest slew and load
of each table (``make views-diff``). The ring ports moved by 0.2 ps at
most, and the input stream's setup and hold checks by 2.3 ps at most.

==========================================  ==================  ==================
Arc                                         SS                  FF
==========================================  ==================  ==================
``out_data``, ``out_last``, clock to        up to 21.9 ps       up to 7.9 ps
output                                      earlier             earlier
``out_valid``, ``in_ready``, clock to       19.7 ps earlier     10.1 ps earlier
output
``out_ready``, setup check                  15.6 ps more        6.8 ps more
``scan_in``, hold check                     up to 24.0 ps less  up to 10.0 ps less
``scan_out``, clock to output               up to 12.5 ps       up to 4.0 ps
                                            earlier             earlier
==========================================  ==================  ==================

The earlier clock-to-output arcs take hold margin from the write DMA's and
the fabric's registers. The port budgets of the specification still hold,
since sign-off counts them from the mean arrival, which moved by 2.3 ps at
SS.

Release 1.2, the 1.2 GHz grade
------------------------------

Release 1.2 is a faster grade of the same block for the same SoC slot:
``clk`` at 833 ps (1.2 GHz) at SS, 0.63 V, 100 C, with everything else as
in release 1.1. Its RTL is release 1.1's, SRAM clock gates included, and
both levels were laid out anew at 833 ps (runs grade-1 and grade-2). The
outline, the 221 signal pins, their layers and order, the M9 supply straps
and the obstructions are release 1.1's, and the grade's sign-off run holds
ports, pins, pin order and outline against release 1.1's routed top. The
port budgets are unchanged: 355 ps for the input stream and 310 ps for the
output stream, counted from the block's mean clock arrival as before,
5 ns for the ring ports, and scan shift at 10 ns. The crossings between
``ring_clk`` and ``clk`` are bounded to one core period, now 833 ps. The
SoC should take all of the grade's views, which ``make views`` writes
into ``build/views/1g2/`` under the same names as above (the grade's own
tile views beside them) and reads back with the same check.

==================================  ====================  ====================
Figure                              Release 1.1           Release 1.2
==================================  ====================  ====================
``clk`` period, func                889 ps                833 ps
Setup, func, SS, at sign-off        +62.7 ps              +37.7 ps
Hold, func, FF, at sign-off         +3.0 ps               +9.0 ps
Input stream, setup at SS           +110.6 ps             +83.4 ps
``out_ready``, setup at SS          +90.1 ps              +72.8 ps
Output ports, setup at SS           +214.8 ps             +136.8 ps
Port registers from the mean        8.0 ps                11.2 ps
arrival
Power, workload, TT, whole macro    127.7 mW              136.6 mW
Static IR drop of the top,          0.70% / 0.71%         0.71% / 0.73%
VDD / VSS
Mean arrival of ``clk``, hand-off   428.0 / 255.0 ps      452.5 / 266.7 ps
constraints, SS / FF
``clk`` insertion, Liberty, SS      282.0 to 443.4 ps     204.6 to 489.7 ps
``clk`` insertion, Liberty, FF      170.5 to 271.0 ps     124.0 to 293.9 ps
``ring_clk`` insertion, SS / FF     227.9 to 243.6 /      224.1 to 240.9 /
                                    138.1 to 148.7 ps     137.2 to 149.3 ps
Views read back, setup / hold       +55.0 / +5.8 ps       +25.3 / +11.1 ps
==================================  ====================  ====================

The insertion delays are read as in the Clocks section. The grade's clock
tree was built anew, and its insertion spreads wider than release 1.1's.
The port registers lie within 11.2 ps of the mean arrival, against the
41.65 ps (5% of the period) that sign-off allows. The workload draws 136.6 mW at
833 ps against the SoC's budget of 153.6 mW, with each tile at 10.26 mW.

Because both levels were laid out again, every port arc moved. At the
smallest slew and load of each table, the grade's models against release
1.1's moved as follows (``scripts/liberty_arcs.py`` on the two releases'
SS and FF views):

=======================================  =====================  =====================
Arc                                      SS                     FF
=======================================  =====================  =====================
``in_data``, ``in_last``, setup check    12 to 33 ps less       6 to 16 ps less
``in_data``, ``in_last``, hold check     17 to 37 ps more       7 to 17 ps more
``in_valid``, setup / hold check         53 to 57 ps less /     26 to 28 ps less /
                                         61 to 64 ps more       33 to 35 ps more
``in_ready``, clock to output            64 to 67 ps earlier    33 to 36 ps earlier
``out_ready``, setup / hold check        44 to 65 ps less /     19 to 30 ps less /
                                         32 to 53 ps more       18 to 29 ps more
``out_data``, clock to output            105 ps earlier to      55 ps earlier to
                                         81 ps later            36 ps later
``out_valid``, clock to output           27 to 31 ps later      11 to 13 ps later
``out_last``, clock to output            46 to 47 ps earlier    25 ps earlier
``ring_so``, clock to output             36 ps earlier          14 ps earlier
``ring_*`` inputs, setup check           up to 366 ps more      up to 217 ps more
``scan_in``, ``scan_out``                up to 379 ps either    up to 190 ps either
                                         way                    way
=======================================  =====================  =====================

The ring and scan arcs moved most because the ring's reset and strobe
paths and the scan chains were stitched and placed anew. They stay far
inside their 5 ns budgets. Several stream arcs now check hold for longer
or launch earlier, so the fabric's and the write DMA's registers need the
hold margin that the new models give, not release 1.1's.

Hold at the top was repaired to 11 ps on the flow's extraction, the 8 ps
that release 1.0 kept plus the 2.8 ps by which sign-off read hold below
the flow's extraction on releases 1.0 and 1.1. Sign-off then read +9.0 ps
at FF. Crosstalk was not analysed for the grade either, and the advice in
the Crosstalk section stands for it. On the grade's routed top the
longest parallel M7 runs again pair scan ports in the centre channel
(91.8 um between ``scan_out[25]`` and ``scan_out[30]``, 81.2 um between
``scan_in[25]`` and ``scan_in[31]``) and then the staging SRAMs' read and
write data in the west region (up to 45.8 um).

Revision B
----------

Revision B is the same block at the same pins and period as release 1.1,
laid out again from release 1.1's RTL with fewer hold buffers and with
spare cells for metal-only fixes (runs revb-diagnosis, revb-1, revb-2 and
revb-3). Both levels give SIGNOFF PASS, and release 1.3 is revision B (run
release-1.3). It took the place of release 1.1, and release 1.4
(revision B1, below) takes its place. The figures below are revb-3's, and
``make views-revb`` writes its views into ``build/views/revb/`` under the
same names as above, with its own tile views beside them.

======================================  ====================  ====================
Figure                                  Release 1.1           Revision B
======================================  ====================  ====================
Setup, func, SS, at sign-off            +62.7 ps              +77.4 ps
Hold, func, FF, at sign-off             +3.0 ps               +2.3 ps
Hold buffers, top / a tile              1,495 / 3,671         247 / 317
Spare cells, top / a tile               none                  312 / 325
Power, workload, TT, ``power_mw``       127.7 mW              126.4 mW
A tile, workload, TT                    9.26 mW               9.07 mW
Static IR drop of the top, VDD / VSS    0.70% / 0.71%         0.72% / 0.71%
Mean arrival of ``clk``, hand-off       428.0 / 255.0 ps      432.7 / 251.6 ps
constraints, SS / FF
``clk`` insertion, Liberty, SS          282.0 to 443.4 ps     241.9 to 428.4 ps
``clk`` insertion, Liberty, FF          170.5 to 271.0 ps     146.7 to 255.2 ps
``ring_clk`` insertion, SS / FF         227.9 to 243.6 /      224.4 to 238.5 /
                                        138.1 to 148.7 ps     136.3 to 147.8 ps
Views read back, setup / hold           +55.0 / +5.8 ps       +68.6 / +3.2 ps
Largest output transition, SS           167.3 ps              85.1 ps
(``scan_out[19]``)
Largest input capacitance, SS           27.9 fF               18.8 fF
(``scan_in``)
======================================  ====================  ====================

The insertion delays are read as in the Clocks section (``make
views-diff-revb`` prints them and the arcs below). The SRAM clock gates
now sit early in the tree, so the shortest ``clk`` path is 40 ps shorter
at SS than in release 1.1. Because both levels were laid out again, every
port arc moved. At the smallest slew and load, against release 1.1's
views (``scripts/liberty_arcs.py``), the functional ports' arcs moved as
follows:

=======================================  =====================  =====================
Arc                                      SS                     FF
=======================================  =====================  =====================
``in_data``, setup / hold check          -7.5 to +10.8 /        -0.1 to +9.4 /
                                         -9.4 to +9.3 ps        -7.6 to -0.2 ps
``in_valid``, setup / hold check         -23.2 to -14.5 /       -0.2 to +9.5 /
                                         +22.0 to +24.6 ps      -0.8 to +5.5 ps
``in_ready``, clock to output            +10.1 to +58.2 ps      -8.0 to +31.4 ps
``out_data``, clock to output            -62.5 to +87.7 ps      -38.8 to +36.5 ps
``out_valid``, clock to output           +24.4 to +57.5 ps      +12.2 to +22.8 ps
``out_ready``, setup / hold check        -27.0 to -20.0 /       -8.0 to -1.7 /
                                         +28.2 to +28.3 ps      +3.2 to +6.7 ps
``ring_update``, setup / hold check      -337.7 to -325.9 /     -202.2 to -198.2 /
                                         -1.4 to -0.3 ps        -0.5 to +0.0 ps
=======================================  =====================  =====================

Each clock-to-output arc has a late and an early group, and the ranges
cover both. The port budgets of the specification still hold, since
sign-off counts them from the mean arrival, which moved by 4.7 ps at SS.
The scan ports' wires are shorter than in release 1.1, since revision B
puts its port buffers beside their pins: the largest output transition
and input capacitance in the table above are both scan ports'.

Power. The sign-off figure ``power_mw`` is the power of the top's own
cells on the workload at TT, plus each tile at the power of its own run,
plus the SRAMs' Liberty power, plus the specification's 6 mW for each
fakeram_256x128 and 3 mW for each fakeram7_128x64 (36 mW in all). Those
6 and 3 mW are the specification's figures for IR drop, so ``power_mw``
counts each SRAM twice. With each SRAM counted once, at its typical-only
view's power (5.94 mW for the ten), release 1.1 draws 91.7 mW and
revision B 90.4 mW, both estimates. The SoC should budget the SRAMs from
the real memories' data.

Spare cells. Each tile holds 25 spare groups on a 5 x 5 grid over its
core, and the top 24 in its band and west region, 13 cells to a group.
The `spare cell table <spare_cells.rst>`_, which ``make spare-table``
writes from the routed layouts, gives their kinds, names, places and the
chain and position of each spare flop. A metal-only fix takes its gates
from the nearest group. The spare flops shift with their chains, so scan
patterns count them, and their clock gate's clock pin is tied low.

Hold and crosstalk. Hold is repaired to the specification's 8 ps of
uncertainty plus the measured offset between the flow's extraction and
sign-off's (1 ps in a tile, 3 ps at the top). Revision B's hold slack at
sign-off is therefore smaller than release 1.1's: +0.7 ps in a tile and
+2.3 ps at the top, on sign-off's own extraction. Crosstalk was not
analysed for revision B, as for the releases, and the Crosstalk section
above applies to it.

Timers
~~~~~~

Revision B was laid out and timed in the flow by the layout tool, and
signed off by the open timer (OpenROAD), which also runs the read-backs.
The two timers disagree on cells with two inputs on one net, which
synthesis makes often. The layout tool times such inputs as switching
together, and the open timer takes the slowest of the cell's Liberty
tables for the input that switches. On the top's worst path an OA331x1
(``_33724_``, A1 and B1 on one net) reads 37.7 ps in the layout tool and
34.2 ps in the open timer before the derates, and 34.2 ps is the slowest
of the seven tables that the library gives from A1 to Y. The layout tool
is the harsher of the two there, and for hold at the tile's ``row_data``
inputs as well. Each level's worst slack under its own constraints is:

==================  ===============  ===============  ===============  ===============
Level and check     Layout tool,     Layout tool,     Open timer,      Open timer,
                    flow's           sign-off's       flow's           sign-off's
                    extraction       extraction       extraction       extraction
==================  ===============  ===============  ===============  ===============
Lane, setup, SS     +14.9 ps         +18.8 ps         +15.1 ps         +19.5 ps
Lane, hold, FF      +1.1 ps          +0.7 ps          +1.1 ps          +0.7 ps
Top, setup, SS      +64.1 ps         +72.9 ps         +68.6 ps         +77.4 ps
Top, hold, FF       +3.1 ps          +2.3 ps          +3.2 ps          +2.3 ps
==================  ===============  ===============  ===============  ===============

The first column is the flow's final reports and the last is sign-off's.
An SoC that times the block's own paths in either timer on either
extraction therefore keeps at least +64.1 ps of setup and +2.3 ps of hold
at the top and +14.9 and +0.7 ps in a tile (run views-sta-1). The
extraction moves setup more than the timer does, by 8.8 ps at the top.
The first read-back, which holds the open timer's reading of the views to
the flow's final reports, fails on the 4.5 ps between the two timers and
is listed as open.

``make views-revb-sta`` reads the Liberty views back in the open timer
alone. Each view is timed as one instance with the constraints it was
written from, beside the routed level timed with the same constraints,
and every port's slack and each clock's insertion are compared. Note that
the views' clock-to-output arcs carry no OCV derate while their setup and
hold checks include it. The SoC must therefore apply its cell derates to
the macro's delay arcs as to any cell's, as this read-back does. A view
passes within 1.5 ps, the largest difference that the layout tool's own
timing of the same layout showed against the views it wrote (1.1 ps).
``rst_n`` is not judged, because its bound ignores clock latency, which
no Liberty arc can carry. The read-back fails on revision B's views.
Kinder means that the views promise more slack than the routed level:

==========================  =====  =====================  =====================  ==================
Comparison, extraction      Arcs   Kinder by over 1.5 ps  Harsher by over 1.5    ``clk`` insertion
                                                          ps
==========================  =====  =====================  =====================  ==================
Top, setup, sign-off's      124    12, up to +14.3 ps     75, up to -14.4 ps     -5.3 to -6.4 ps
Top, setup, flow's          124    2, up to +5.5 ps       none                   within 0.1 ps
Top, hold, sign-off's       200    78, up to +11.1 ps     111, up to -13.0 ps    -5.3 to -7.3 ps
Top, hold, flow's           200    none                   2, up to -2.5 ps       within 0.1 ps
Lane, setup, sign-off's     358    3, up to +1.8 ps       118, up to -5.4 ps     -0.2 to -0.3 ps
Lane, setup, flow's         358    none                   none                   within 0.1 ps
Lane, hold, sign-off's      358    1, +1.6 ps             81, up to -6.9 ps      -0.2 to -0.5 ps
Lane, hold, flow's          358    none                   81, up to -6.7 ps      within 0.1 ps
==========================  =====  =====================  =====================  ==================

Setup is read at SS and hold at FF. Most of the difference comes from the
extraction: the views were written on the flow's extraction, and
sign-off's, which gives the vias their own resistance, reads the top's
``clk`` tree 5 to 7 ps slower and moves port paths by up to 15 ps either
way. On the flow's extraction the top's views are kinder only at
``in_ready`` and ``out_valid`` (+5.5 and +4.3 ps in setup), where the open
timer propagates a slower slew through the reset path. Until the views
are written from sign-off's extraction, an integrator should take the
kinder figures off the margins at those ports, up to 14.3 ps of setup at
``out_valid`` and 11.1 ps of hold at ``scan_in``, and read the top's
``clk`` insertion as up to 7.3 ps longer than the views give.

Revision B1
-----------

Release 1.4 is revision B1 (run release-1.4). It took the place of release
1.3, and revision B2 (below) takes its place. Revision B1 adds the slice number to bits 39:36
of header word 1, as the interface description gives it, and changes nothing else of the output,
the ring or the ports. It is revision B's layout with seven masks changed,
M1, V1, M2, V2, M3, V3 and M4: every cell, pin and supply and every layer
from V4 up are release 1.3's (run revb1-1). At commit 23c89be ``make
views-revb1`` writes its views into ``build/views/revb1/``. Against revision B's views the clock
insertion of both clocks is the same, and every port arc is within 1.5 ps
but two: the clock to output of ``out_data[58]`` is 14.8 ps later at SS
and 7.3 ps later at FF, and that of ``out_data[48]`` 13.4 and 6.4 ps
later, because the change's wires run beside their paths in the merger.
Both keep the output budget at sign-off. The views' minimum period is
851.3 ps. The spares that remain are listed in the Revision B1 section of
the spare cell table (``doc/spare_cells.rst``).

Revision B2 and the grade's second top
--------------------------------------

Both mend two faults of the register ring's reset that releases 1.0 to
1.4 have (runs revb2-1 and 1g2b-1). In those releases a ring reset alone
clears the ring's copy of the status until the core's next copy, so that
a capture in the first ring cycles after it can read F 0, index 0 and no
framing error, and a capture in the ring cycles after a ring reset that
meets a busy configuration handshake reads the registers from before the
reset in place of the defaults. The core's configuration and the coded
output are right in both. In the mended top only the core reset clears
the status, and a capture shows the defaults from the first ring cycle
after a ring reset, as the RAW encoder interface describes.

Revision B2 is revision B1's RTL with the mend, laid out anew with
revision B's flow on revision B's tiles, and the grade's second top is
release 1.2's RTL with the mend, laid out anew with the grade's flow on
the grade's tiles. Pins, outline, supplies, port budgets and the tiles
are those of the layouts they replace, and the slice number of revision
B1 is in revision B2. Revision B2's tile is signed off against 456 ps in
and 449 ps out, where revision B's constraints gave 432 and 439 ps. ``make
views-revb2`` and ``make views-1g2b`` write the views into
``build/views/revb2/`` and ``build/views/1g2b/``, with the tiles' views of
revision B and of the grade.

======================================  ====================  ====================
Figure                                  Revision B2           Grade's second top
======================================  ====================  ====================
Period                                  889 ps                833 ps
Setup, func, SS, at sign-off            +81.4 ps              +31.2 ps
Hold, func, FF, at sign-off             +2.4 ps               +9.7 ps
Hold buffers at the top                 320                   2,934
Power, workload, TT, ``power_mw``       126.32 mW             136.59 mW
Static IR drop of the top, VDD / VSS    0.70% / 0.71%         0.71% / 0.73%
``clk`` insertion, Liberty, SS          217.3 to 394.8 ps     260.8 to 481.9 ps
``clk`` insertion, Liberty, FF          136.3 to 238.5 ps     155.5 to 288.6 ps
``ring_clk`` insertion, SS / FF         219.6 to 232.6 /      212.5 to 231.5 /
                                        132.1 to 142.3 ps     131.5 to 148.7 ps
Views read back, setup / hold           +82.7 / +3.1 ps       +30.2 / +11.1 ps
======================================  ====================  ====================

Because both tops were laid out again, every port arc moved. At the
smallest slew and load, against revision B's and release 1.2's views
(``make views-diff-revb2`` and ``views-diff-1g2b``), the arcs that bound
the SoC's budgets moved as follows, a later clock to output or a larger
setup constraint being positive:

=========================================  ======================  ======================
Arc, SS                                    Revision B2             Grade's second top
=========================================  ======================  ======================
``in_*`` setup                             -12.5 to +44.9 ps       -9.1 to +21.5 ps
``in_*`` hold                              -11.4 to +7.9 ps        -21.3 to +9.1 ps
``out_*`` clock to output                  -87.1 to +64.1 ps       -58.0 to +88.5 ps
``in_ready`` clock to output               -142.0 to 0 ps          -11.4 to +37.4 ps
``out_ready`` setup                        0 to +42.2 ps           -3.3 to +4.6 ps
``ring_so`` clock to output                0 to +208.4 ps          -8.2 to 0 ps
``ring_*`` inputs, setup                   -63.2 to +46.3 ps       -406.8 to +167.0 ps
``scan_in`` hold                           -194.1 to +126.0 ps     -206.4 to +97.5 ps
``scan_out`` clock to output               -141.7 to +29.0 ps      -138.8 to +74.4 ps
=========================================  ======================  ======================

Each top meets its port budgets at sign-off, so these moves are inside
the budgets of the Port budgets section. ``ring_so`` of revision B2 is up
to 590.4 ps after ``ring_clk`` at SS, against a 5 ns budget. Revision B2's
views read back 1.8 ps kinder in setup than its flow, on an OA331x1 whose
two inputs carry one net, as revision B's do (see the open items below).

Estimates and open items
------------------------

The fakeram SRAMs have typical views only, which the constraints derate by
10% both ways. Every figure on a path into or out of an SRAM is therefore
an estimate. No port arc of the top's Liberty passes through an SRAM (the
read-back check traces each port's paths), so the port models do not rest
on them. Paths inside the block to and from the SRAMs do. The SRAM power is the typical view's
own, and the IR analysis adds the specification's 6 mW for each
256x128 macro and 3 mW for each 128x64 macro.

These items are open:

* The SRAM cells of ``rawenc.gds`` are empty. The SoC must place the real
  memories' layout in them, and the top's DRC and LVS saw them as black
  boxes.
* The top's timing models leave out exceptions given with ``-through`` or
  ``-to``, so their ``scan_out`` arcs are tighter than the functional
  constraints, which do not time ``scan_out`` for setup.
* The hand-off constraints take one reference register for both corners,
  where the flow takes the nearest at each. For releases 1.0 to 1.2 the
  read-back check found no difference above 0.1 ps. On revision B's views
  the read-back reads setup at SS 4.5 ps above the flow, on the same
  path: the open timer and the layout tool take different delays for
  cells whose Liberty tables depend on their other inputs' states. The
  open timer is the one that sign-off runs (run revb-3). Revision B2's
  views read 1.8 ps above its flow for the same reason (run revb2-1), and
  the grade's second top's agree with its flow.
* The top has no TT Liberty. TT figures come from the sign-off run.
* Crosstalk was not analysed at either level. The subsection below gives
  the nets most exposed and the analysis that the SoC should run.

Crosstalk
~~~~~~~~~

Sign-off times both levels without coupling between nets, so no figure in
these notes includes crosstalk. At the top the layout tool's own cures
against switching neighbours are also off from detailed placement on.
Before that, in the placement repair of release 1.0, they flagged 125 nets
into or over the tiles and SRAMs. Left on, they had buffered 7,606 nets
that run into or over the tiles, and the resets (run top-route-4). The
hand-off SPEF files keep the coupling capacitance, 894,944 coupling
capacitors in ``rawenc.spef`` and 191,000 in ``rawenc_lane.spef``.

The SoC's sign-off should therefore include a signal-integrity analysis
of the block, flat with its eight tiles, on both SPEF files with their
coupling capacitance and with the aggressors' switching windows:

* setup with crosstalk delay at SS (0.63 V, 100 C) and hold with crosstalk
  delay at FF (0.77 V, 0 C), in the functional mode and in scan shift,
* a glitch check at FF on the clocks, on ``rst_n`` and ``ring_rst_n`` and
  on the inputs of the synchronizers between ``clk`` and ``ring_clk``,
* the port nets together with the SoC's own wires beside the pins, since
  the block cannot see those.

The nets of the table below deserve the closest look, and so do the
band's nets into the tiles, which went without the cures after
placement. The top meets hold by only +5.3 ps at FF, and we cannot say
how much of that coupling would take.

To rank the nets we measured parallel runs on M7 in the routed top of
release 1.0, the ``6_final.def`` that ``make top`` writes into
``build/flow/top/results/asap7/rawenc/base/``, with
``scripts/parallel_runs.py``. For a pair of signal nets the parallel
length is the summed length over which their wires lie on neighbouring
M7 tracks, 0.064 um apart. M7 runs north to south in this kit. No signal
of the top uses M7 over a tile, and in the band M7 makes only short hops,
so the longest runs lie in the centre channel, where the scan ports climb
from the south edge to the band, and in the west region beside the
staging SRAMs. No clock net has a neighbour on M7.

==================================  =========================================  =====  =========
Net pair                            Role                                       Layer  Parallel,
                                                                                      um
==================================  =========================================  =====  =========
``scan_in[12]``, ``scan_in[25]``    scan inputs of lane 3's chain 0 and lane   M7     93.0
                                    6's chain 1, centre channel
``scan_out[18]``, ``scan_out[19]``  scan outputs of lane 4's chains 2 and 3,   M7     87.9
                                    centre channel
``scan_out[24]``, ``scan_out[27]``  scan outputs of lane 6's chains 0 and 3,   M7     62.1
                                    centre channel
``_11871_``, ``_11888_``            read data bits 81 and 98 of ``stage[1]``   M7     54.5
``_11976_``, ``_11992_``            read data bits 58 and 74 of ``stage[0]``   M7     53.8
``net3870``, ``net3871``            address bits 2 and 3 of ``stage[0]``       M7     53.8
``net3392``, ``net3444``            write data bits 7 and 50 of both staging   M7     44.5
                                    SRAMs
``scan_in[3]``, ``scan_in[22]``     scan inputs of lane 0's chain 3 and lane   M7     43.5
                                    5's chain 2, centre channel
``net3394``, ``net3395``            write data bits 8 and 9 of both staging    M7     41.0
                                    SRAMs
``_11975_``, ``_11984_``            read data bits 57 and 66 of ``stage[0]``   M7     40.3
==================================  =========================================  =====  =========

The net names are those of the routed netlist and SPEF. The staging SRAM
nets lie in the west region, by ``stage[0]`` (north) and ``stage[1]``
(south). The longest single run is 87.9 um, on ``scan_out[18]`` and
``scan_out[19]``. The scan nets switch in scan shift, and a ``scan_out``
net also in the functional mode, because it carries the output of its
chain's last flop. The staging SRAM nets carry the input stream in the
functional mode. In the band the longest M7 pair is bits 55 and 56 of
``scale_candidates``, the scale broadcast to all eight lanes (33.3 um),
and then bits 78 and 79 of ``row_data`` to lanes 3 and 7 (27.1 um). The
lower layers carry longer runs along the band, which the analysis above
covers as well. With ``--layer M6`` the script finds 79.1 um between read
data bits 57 and 58 of lane 7's code SRAM, and with ``--layer M5`` 93.9 um
between ``scan_in[16]`` and ``scan_in[19]`` in the centre channel.

These lengths only rank the nets. They are not a coupling analysis, and
no slack figure rests on them. The script stops with a failure on a DEF
that has no signal wire on the layer, as it did on a copy of this DEF
with its M7 wires removed.
