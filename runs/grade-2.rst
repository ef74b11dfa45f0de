grade-2: the grade with the tile's side tightened, both levels signed off
=========================================================================

grade-1 measured the top's timing through the lane's model against flat
timing, pin by pin, and found the model up to 6.7 ps kinder on the paths
into the tiles. The grade's lane constraints
(``constraints/rawenc_lane_1g2_func.sdc``) therefore take the input and
output delays of the tile from 417 to 424 ps, which leaves the tile 409 ps
of each boundary path, and the lane's sign-off configuration holds the
ports to the same budget. Nothing else changed. Both levels were built
again from synthesis (``make lane-1g2 top-1g2``) and signed off with
``--record``. This layout is the grade that release 1.2 rebuilds.

Layout
------

The tighter boundary moved the lane's synthesis a little (25,885 cells,
4,413.7 um2, 0.43% over release 1.0's 4,394.7 um2), and the tile starts
at 58.22% of the released core. From there both levels ran to GDS
without a change to any setting.

=====================================  =================  =====================
Stage, flow's own timing at SS         Lane               Top
=====================================  =================  =====================
Global placement                       +22.5 ps           +10.6 ps
Legalized                              +19.1 ps           +7.8 ps
Clock tree and repair                  +23.1 ps           +31.2 ps, hold +14.9
Global route                           +22.9 ps           -56.7 ps, hold -31.0
Routed, extracted, SS / FF             +27.6 / +9.9 ps    +24.8 / +11.1 ps
=====================================  =================  =====================

The top's global route read 56.7 ps short of setup and 31.0 ps short of
hold, on the clock wire estimates that read the top's registers 20 to
40 ps late (the reason the top repairs nothing at global route). Both
came back on the extracted routed design, and global routing had one
overflowing edge, which detailed routing cleared with no violation left.
The top's worst path after routing is the same as in grade-1, from the
merger's ``back_kind`` registers to its output word, now launched 56 ps
after the capturing register at SS::

   u_merger.back_kind[1]$_DFF_P_/CLK        484.2  clock network delay (propagated)
   u_merger.out_data[31]$_DFFE_PP_/D       1202.6  data arrival time
   u_merger.out_data[31]$_DFFE_PP_/CLK     1261.5  833 ps later, capture at 428.5
                                              24.8  slack (MET)

In grade-1 the same path met with some 40 ps more, and the difference is
the clock tree, not the logic. We left it, since flat timing and sign-off
both pass with it.

Sign-off and own checks
-----------------------

Both gave SIGNOFF PASS: ``rawenc_lane_1g2`` with 28 checks and
``rawenc_1g2`` with 30. The top's ``levels`` check took the lane's passing
run on the same GDS.

=================================  ==============  ==============  ==============  ==============
Figure                             Release 1.1     grade-1         grade-2         Limit or goal
=================================  ==============  ==============  ==============  ==============
Period                             889 ps          833 ps          833 ps
Setup, SS, lane                    +29.6 ps        +31.3 ps        +31.5 ps        0
Setup, SS, top                     +62.7 ps        +75.3 ps        +37.7 ps        0
Hold, FF, lane                     +9.6 ps         +6.1 ps         +9.3 ps         0
Hold, FF, top                      +3.0 ps         +10.2 ps        +9.0 ps         0, repaired
                                                                                   to 11 ps
Flat setup, SS                     +24.3 ps        +22.5 ps        +24.8 ps        0
Flat hold, FF                      +5.8 ps         +9.5 ps         +9.5 ps         0
Packer loop, flat, SS              +235.6 ps       +209.6 ps       +249.2 ps       reported
Fullness loop, flat, SS            +103.3 ps       +78.3 ps        +104.2 ps       reported
Boundary, model kinder than flat   not measured    6.7 ps          9.4 ps          a few ps
Lane cells, synthesis              26,056          25,871          25,885          52,000
Top cells, synthesis               26,098          26,224          26,134          34,000
Lane hold / repair buffers         3,671 / 1,444   3,817 / 1,644   3,937 / 1,544
Top hold buffers                   1,495           3,036           3,558
Hold buffers at SRAM inputs        525             421             427
SLVT share, lane / top             14.4% / 0.5%    16.4% / 1.3%    15.6% / 3.2%    32%
Power, workload, TT                127.7 mW        135.7 mW        136.6 mW        153.6 mW
Tile power                         9.26 mW         10.16 mW        10.26 mW
Static IR drop, lane VDD / VSS     0.23 / 0.22%    0.23 / 0.21%    0.31 / 0.35%    1%
Static IR drop, top VDD / VSS      0.70 / 0.71%    0.71 / 0.73%    0.71 / 0.73%    2%
Router violations                  0               0               0               0
DRC, LVS                           clean           clean           clean           clean
=================================  ==============  ==============  ==============  ==============

Setup and hold are the sign-off command's, flat figures are
``make flat-timing-1g2`` on the flow's extraction, and the cell counts are
the command's ``synth_cells``. Hold and repair buffers are counted by
instance name in the routed netlists. The SLVT shares are
``scripts/vt_share.tcl`` on the routed netlists. The lane's synthesis
gave 24.5% SLVT and placement 27.2%, and the tree and repair brought it
back to 15.6%, since they swap cells back where slack allows.

The power prediction (power-1g2) was 135.1 mW, or 134.2 mW without the
SRAM bus-pin energy that sign-off leaves out. The measured 136.6 mW is
2.4 mW over the latter. Each tile draws 10.26 mW, 1.00 mW more than at
889 ps where the prediction allowed 0.67 mW of scaling and leakage, and
the top's own cells draw 18.48 mW, of which the hold buffers are 0.30 mW.

Hold at the top
---------------

Hold repair aimed at 8 ps after the tree and at 11 ps on the routed
design, the 8 ps of release 1.0 at the top plus the offset between the
flow's extraction and sign-off measured on releases 1.0 and 1.1 (2.8 ps
at FF both times). The grade's own offset was 0.9 ps in grade-1 (+11.1
flow, +10.2 sign-off) and 2.1 ps here (+11.1, +9.0), so the margin held.
The price is the hold buffer count, 3,558 against 1,495. Of the new
ones, most delay the copy from the shadow configuration registers to the
working copy in ``u_config_core``, whose two clock gates sit on branches
about 47 ps apart at FF.

Each SRAM is clocked through its gate early enough for its 50 ps input
hold. ``flow/scripts/sram_clocks.tcl`` on the routed top at FF gives the
clock arrival, the worst input hold slack and the hold buffers on each
SRAM's inputs:

============  =========  ==========  ============
SRAM          Clock, FF  Input hold  Hold buffers
============  =========  ==========  ============
``lane[0]``   257.3 ps   +15.6 ps    8
``lane[1]``   129.3 ps   +113.0 ps   0
``lane[2]``   260.2 ps   +12.6 ps    82
``lane[3]``   260.1 ps   +12.0 ps    33
``lane[4]``   177.2 ps   +67.7 ps    0
``lane[5]``   179.3 ps   +57.3 ps    0
``lane[6]``   259.3 ps   +14.7 ps    47
``lane[7]``   173.2 ps   +66.8 ps    0
``stage[0]``  284.2 ps   +31.9 ps    184
``stage[1]``  259.0 ps   +16.4 ps    73
============  =========  ==========  ============

The boundary, measured again
----------------------------

The same pin-by-pin comparison on this layout put the model at most
9.4 ps kinder than flat, again on the scale broadcast into a tile
(``lane[3].u_lane/scale_candidates[3]``, +155.4 ps through the model,
+146.0 ps flat). The median on the inputs was +1.4 ps, and on the outputs
the model read 2.2 to 6.1 ps worse than flat. The worst boundary path
had +126.3 ps through the model and +126.1 ps flat, so no boundary path
is within 100 ps of failing either way.

triage-1g2 found the cause on release 1.1. With the flow's extraction on
both sides, the one that the lane's model is written from, every tile
input agrees within 2.3 ps. The spread comes from the top's sign-off,
which pairs a model written from the flow's extraction of the tile with
its own extraction of the top, while flat timing reads sign-off's
extraction on both sides. On the grade's lane, sign-off's SS extraction
has a median of 15% less capacitance and 2% more resistance per net than
the flow's (``scale_candidates[3]``: 3.79 against 3.28 fF, the exception
that goes the other way). The views cannot be written from sign-off's
extraction, since the sign-off command builds nothing for the flow, so
the tile's side of the boundary carries the difference instead.

The path shows where the difference lies. The top's part is the same in
both: the data reaches the pin at 957 to 960 ps with a 96 to 99 ps slew,
after five buffers across the band. Flat, the tile's input buffer then
takes 61.2 ps at that slew, and the capture register is clocked 207.4 ps
after the tile's clock pin. Through the model the tile's part is one
setup value of -78.6 ps. The 7 ps taken from the tile's side covers the
gap of grade-1 but not all of this one, and triage-1g2 measured up to
11.1 ps on release 1.1. The tile was not tightened again, because each
rebuild moves the gap with the layout, the paths concerned have over
120 ps of slack, and flat timing, which judges every top layout, passes.
The 2.4 ps by which this layout's gap exceeds the tightening stay open.

What was not checked
--------------------

The comparison above is our own timer session on the sign-off run's
netlists and SS extraction, not a check of the sign-off command. The
top's hold buffer count was not brought down.
