revb-diagnosis: the cells that the flow added to release 1.1, and revision B predicted from them
================================================================================================

Revision B rebuilds the lane and the top at 889 ps with the causes of the
hold buffers removed (RAW encoder architecture, section "Release 1.3:
revision B at 1.125 GHz, with its hold buffers cut and spare cells
placed"). Before any of its layouts we sorted every cell that the flow
added to release 1.1 by kind, traced every hold buffer chain, and timed
the repair and SLVT cells. The layouts read are the released lane
(lane-route-3, flow variant ``base``) and release 1.1's top (top-eco-2,
variant ``eco``), as ``make lane top eco`` rebuilt them for this run. They
are those layouts: the lane places 31,926 standard cells with 3,671 hold
buffers and 14.4% SLVT, and the top 31,839 with 1,495 hold buffers and
0.5% SLVT, as recorded, and the flow's final reports read +9.8 and +5.8 ps
of hold at FF.

What was run
------------

``make added-cells-lane`` and ``make added-cells-top`` each list the
synthesized instances (``scripts/added_cells.py cells``), then run
``scripts/added_cells.tcl`` in the layout tool's timer twice, once at FF
and once at SS, each session with the routed database, the flow's
extraction (``6_final.spef``), the level's constraints and one corner's
libraries (for the top also the SRAM views and the lane's Liberty model
of that corner). ``scripts/added_cells.py summary`` then sorts and counts.
The top is compared with release 1.0's synthesis and, for the ten SRAM
gates of the ECO, with the synthesis of the patched RTL. The lane took
50 s and the top 10 s. ``make added-cells LEVEL=lane|top RESULTS=...``
runs the same on any routed level, such as revision B's.

A cell is added when no synthesized netlist holds its name. Its kind
follows the name that the flow gives it and, for buffers, the root of
its input seen back through added buffers (``scan_en`` for the
scan-enable tree). A hold chain starts at a hold buffer with no hold
buffer behind it and runs forward through added buffers to the pins it
serves. For each pin the earliest path through the chain's head is timed
at FF, with the launch clock at the starting register (early) and the
capture clock at the ending one (late). Skew below is capture less launch
less the reconvergence credit, so that it is what the hold check sees. A
chain is classed by its worst end. "Without chain" is the end's slack
with the chain's delay taken out and the direct wire counted as nothing,
an estimate of the slack that hold repair found.

``make added-cells-bad`` gives the run two cut copies, the lane's
extraction and its synthesized netlist each stopped a third of the way,
and both runs fail as they should::

   added_cells: FAIL: the extraction build/added_cells/bad/cut.spef does not read
   added_cells: FAIL: build/added_cells/bad/cut.v does not end with endmodule

A missing database fails the same way (``added_cells: FAIL: cannot read
build/nonexistent/6_final.odb``).

Added cells by kind
-------------------

The lane's synthesis has 26,056 cells and the top's 26,070 (26,098 with
the ECO's patch). Cell area includes the tie cells, as sign-off counts it
(5,552.47 and 5,671.39 um2 in the records). Taps, fill and decap are left
out.

======================================  ==============  ==============  ==============  ==============
Kind                                    Lane, cells     Lane, um2       Top, cells      Top, um2
======================================  ==============  ==============  ==============  ==============
Synthesized cells, kept                 25,284          4,881.1         25,944          5,082.7
Hold buffers                            3,671           290.0           1,495           123.8
Timing repair buffers                   895             90.2            2,688           214.0
Logic rebuilt by timing repair          1,013           112.1           135             12.9
Slew, load and length buffers           1               0.1             491             35.9
Clock tree buffers                      513             98.0            742             133.6
Port buffers                            358             31.9            130             9.9
Scan-enable and test-mode trees         191             48.9            214             55.2
**Placed standard cells**               **31,926**      **5,552.3**     **31,839**      **5,668.0**
Tie cells                               4               0.2             72              3.1
======================================  ==============  ==============  ==============  ==============

The plan's 1,444 "timing repair buffers" of the lane are the 895 that
timing repair inserted plus the 358 port buffers, 190 buffers of the
scan-enable tree and one of ``test_mode``. Of the synthesized cells the
flow removed 772 in the lane (260 buffers and inverters, and 512 cells of
cones that repair rebuilt as the 1,013 ``remap`` cells) and 136 at the
top, and it changed 7,669 and 10,061 registers to their scan flops. It
resized 350 cells in the lane and 533 at the top, and changed the Vt of
2,251 and 258 more.

Hold buffers by class
---------------------

Every class, with the skew that made its buffers necessary (FF, ps):

======================================  ======  =======  ======  ======  =======  ========  ========
Class                                   Chains  Buffers  Skew,   Skew,   Slack,   Without   Not
                                                         median  worst   median   chain,    needed
                                                                                  median    at 0
======================================  ======  =======  ======  ======  =======  ========  ========
**Lane**
Scan link across leaf nets              3,238   3,319    +11.0   +19.2   +18.1    +5.3      3,137
Scan link within one leaf net           0       0
Tile input (input port)                 210     343      +14.3   +20.8   +20.4    -3.3      94
Scan input port to its first flop       4       9        +13.3   +17.7   +21.2    -10.1     0
**Top**
SRAM input                              278     673      +17.2   +35.0   +35.8    -3.2      102
Scan link across leaf nets              230     338      +15.0   +40.8   +17.7    +3.5      166
Scan link within one leaf net           0       0
Tile output to top register             203     217      +146.1  +150.1  +22.2    +8.5      203
Input port                              49      148      +28.6   +32.1   +16.1    -20.1     0
Functional path, register to register   64      100      +31.7   +38.4   +24.0    +7.5      60
Configuration copy (shadow to working)  17      17       +14.4   +15.5   +17.7    +7.3      17
Scan input port to its first flop       1       2        +28.4   +28.4   +10.9    -17.1     0
======================================  ======  =======  ======  ======  =======  ========  ========

The lane has no functional hold buffer at all. Its scan chains were
stitched by place before the tree, so 4,248 of their 7,665 links cross
from one leaf net to another, and 3,238 of those carry a hold buffer,
while none of the 3,417 links within a leaf does. A link within a leaf
sees a skew of +0.3 ps (median, +2.2 ps worst), because launch and
capture share the whole tree and the reconvergence credit gives back its
derating. Across leaves the credit stops at the shared branch, and the
buffered links see +11.0 ps (the unbuffered ones +4.2 ps). The top shows
the same split after the reorder of top-route-4 (+0.3 ps within a leaf,
+15.0 ps on its 230 buffered links across leaves).

Most of the lane's buffers were not needed for the sign-off's hold. On
3,137 of the 3,238 scan chains the link keeps its hold with the chain
taken out, by a median of +5.3 ps, and the chains were bought by the
lane's blanket 10 ps margin on placement estimates. The tile inputs are
timed from the input delay's reference register, and the capture
registers sit 14 ps later. At the top the tile outputs carry the tile's
insertion delay in the model's arcs (hence +146 ps), and every one of
their 203 chains would meet without buffers.

The SRAM class counts chains whose worst end is an SRAM pin: 133 of them
(370 buffers) feed the pins directly, and the others reach them through
logic. Release 1.1's record counts 525 buffers walked back from the SRAM
pins through hold buffers alone, a different count of the same chains.
The SRAM clock arrives 17 ps after its input registers (median), so the
early tap that finding E1 asked for is not what release 1.1 has at FF.

The functional chains of the top end in ``u_config_core`` (25 buffers,
status and handshake registers), ``u_rate`` (24), ``u_recon`` (20),
``u_merger`` (11), the tiles' inputs (11), ``u_reset`` (8) and
``u_row_bus`` (1). The configuration copy needs only 17 buffers in
release 1.1, whose copy paths see 14.4 ps of skew (median). The grade's
3,558 came from its own tree, with the two gates 47 ps apart.

Timing repair buffers and SLVT
------------------------------

At SS every repair cell and every SLVT cell was timed on its worst path.
A repair buffer is counted as not needed when its path keeps 5 ps (the
flow's setup margin) with every repair buffer on it taken out. This
leaves the driver's added load out, so it is an upper bound.

=====================================  =======  ============  ===========  ===========
Unit (of the worst path's end)         Repair   Worst slack   Median       Not needed
                                       buffers  through them  slack        (upper
                                                                           bound)
=====================================  =======  ============  ===========  ===========
Lane ``u_colpass``                     261      +24.3         +74.5        152
Lane ``g_estimator[*]``                161      +36.8         +85.2        87
Lane ``u_coder``                       160      +35.5         +203.0       148
Lane ``u_rowpass``                     94       +27.5         +80.2        79
Lane, other units                      219      +74.4         n/a          219
Top ``lane[*]`` (tile inputs)          1,240    +105.6        +335.6       882
Top ``u_rate``                         359      +70.7         +176.0       291
Top ``u_merger``                       276      +71.6         +262.0       218
Top, other units                       813      +88.6         n/a          619
=====================================  =======  ============  ===========  ===========

The lane's rebuilt logic (1,013 cells) sits in the DCT passes
(``u_colpass`` 392, ``u_rowpass`` 180) and in ``u_coefstore`` and
``u_green``, and its worst path keeps +24.3 ps. At the top 183 repair
buffers lie on no constrained path in ``func``. The slack figures are on
the flow's extraction, which reads setup 5.3 ps (lane) and 7.8 ps (top)
harsher than sign-off's (triage-1g2).

For SLVT the timer did the work instead of an estimate. Every SLVT cell
was put back to its LVT twin (same footprint) in the session, and any
whose path then kept less than 5 ps went back to SLVT, until a round
changed nothing (two rounds at each level)::

   added_cells: SS: 5865 cells timed, 2217 SLVT cells can go LVT together with 5.0 ps kept, worst slack 5.07 ps
   added_cells: SS: 3801 cells timed, 155 SLVT cells can go LVT together with 5.0 ps kept, worst slack 6.26 ps

=====================================  ======  ==========  ===========  ======  ===========
Unit                                   SLVT    From        Made SLVT    Added   Can be LVT
                                               synthesis   by repair    cells
=====================================  ======  ==========  ===========  ======  ===========
Lane ``u_colpass``                     1,836   935         470          431     622
Lane ``g_estimator[*]``                1,044   690         220          134     425
Lane ``u_rowpass``                     723     401         173          149     298
Lane ``u_coder``                       303     115         83           105     197
Lane, other units and ports            687     252         68           367     675
**Lane, all**                          4,593   2,393       1,014        1,186   2,217
**Top, all**                           163     25          118          20      155
=====================================  ======  ==========  ===========  ======  ===========

So 48% of the lane's SLVT cells and all but eight of the top's are not
needed for setup. The top's ECO marks its cells as not to be touched, and
the session lifted that mark for the trial only.

Flow against sign-off at FF
---------------------------

The flow's final FF report (``6_final_ff.rpt``) against the sign-off
command's hold at FF, on the runs on record. The sign-off figures are
those of ``runs/signoff.csv`` and the grade-1 record, so the lane's
sign-off was not run again. The flow figures were read from this build's
reports, except grade-1's, whose layout the grade-2 constraints replaced.

=========================  ===========  ===========  ===========
Layout                     Flow, FF     Sign-off     Offset
=========================  ===========  ===========  ===========
Lane, lane-route-3         +9.8 ps      +9.6 ps      0.2 ps
Lane, grade-1              +6.5 ps      +6.1 ps      0.4 ps
Lane, grade-2              +9.9 ps      +9.3 ps      0.6 ps
Top, top-route-4 (1.0)     +8.1 ps      +5.3 ps      2.8 ps
Top, top-eco-2 (1.1)       +5.8 ps      +3.0 ps      2.8 ps
Top, grade-1               +11.1 ps     +10.2 ps     0.9 ps
Top, grade-2               +11.1 ps     +9.0 ps      2.1 ps
=========================  ===========  ===========  ===========

The flow reads kinder than sign-off every time, by at most 0.6 ps in the
lane and 2.8 ps at the top. Those are the offsets that revision B's hold
repair adds to the 8 ps uncertainty (Design review of the architecture,
finding H5), with this run's name beside the setting.

A tile also adds its level-to-flat offset at FF, which no record
measures on the tile's own paths. The only figure is flat-1's whole-die
hold, 5.5 ps below the lane's sign-off. The prediction below takes
0.6 + 5.5 = 6.1 ps for the lane until revision B's flat run measures it.

The boundary gap for setup is triage-1g2's, measured on release 1.1 on
the same boundary paths through the lane's SS model and flat: -14.3 to
+11.1 ps at the tile inputs and -5.4 to +4.6 ps at its outputs on
sign-off's extraction (-1.0 to +1.9 and -3.8 to +6.4 ps on the flow's).
The lane's input budget is tightened by the 11.1 ps. (Revision B's
constraints then eased it instead, as run revb-1 records.)

Revision B predicted
--------------------

We assume the plan's fixes: the lane's chains reordered after the tree
leaf by leaf (with their ends at the ports kept), the configuration copy
on one branch, each SRAM gate tapped so that the macro's clock leads its
input registers by 58 ps at FF (finding H2), hold repaired to the
offsets above and nothing more, SLVT kept only where the trial above
needs it, and repair buffers as in release 1.1.

Hold buffers are estimated chain by chain from "without chain": a chain
that keeps the margin needs nothing, and the rest need the shortfall at
12.4 ps (lane) or 12.6 ps (top) a buffer, the median of the chains. At
the levels' own margins (10 ps in the lane, 8 ps in the top's routed
repair) this estimate gives 3,395 and 1,142 buffers against the real
3,671 and 1,495, so the predicted figures are scaled up by those ratios
(1.08 and 1.31). After the reorder the lane's chains cross from leaf to
leaf 634 times instead of 4,248 (the leaves that each chain visits, less
one), and these links are taken to need buffers at the rate of today's
links across leaves.

=========================================  ==============  ==============  ==============  ==============
Hold buffers, class (rev. B unscaled)      Lane, 1.1       Lane, rev. B    Top, 1.1        Top, rev. B
=========================================  ==============  ==============  ==============  ==============
Margin beyond the 8 ps uncertainty         10 ps           6.1 ps          5 / 8 ps        2.8 ps
Scan links across leaf nets                3,319           292             338             134
Tile or block input ports                  343             237             148             111
Scan input ports                           9               7               2               2
SRAM inputs                                0               0               673             about 0
Tile outputs                               0               0               217             5
Functional, register to register           0               0               100             6
Configuration copy                         0               0               17              0
**All, scaled (1.08, 1.31)**               **3,671**       **580**         **1,495**       **338**
With the lane at 0.6 ps                                    199
=========================================  ==============  ==============  ==============  ==============

A lead of 58 ps moves each SRAM end by its present skew (median
+17.2 ps) and 58 ps more. The median chain would then keep about +72 ps
without buffers, and the worst one (-58.9 ps without buffers) would come
within a few ps of its margin, so the class is predicted near zero, as
finding H2 states.

Spare cells are counted apart. A group holds 13 cells of 1.560 um2 in all
(the cell LEF's sizes of the group in ``flow/scripts/spare_cells.tcl``),
and about 1% of the placed cells makes 22 groups (286 cells) in a tile
and 24 groups (312 cells) at the top.

=========================================  ==============  ==============  ==============  ==============
Figure                                     Lane, 1.1       Lane, rev. B    Top, 1.1        Top, rev. B
=========================================  ==============  ==============  ==============  ==============
Placed standard cells, spares apart        31,926          28,835          31,839          30,682
Spare cells                                0               286             0               312
Cell area, ties included, spares apart     5,552.4 um2     5,308 um2       5,671.1 um2     5,575 um2
Cell area with the spares                  5,552.4 um2     5,342 um2       5,671.1 um2     5,613 um2
SLVT cells                                 4,593           2,376           163             8
Proposed goal, ``cell_area_um2``                           5,400 um2                       5,650 um2
=========================================  ==============  ==============  ==============  ==============

Power on the sign-off workload at TT, by group, in mW. The top's groups
are top-eco-2's and the tile is lane-route-3's 9.261 mW. No record splits
the lane's power by group, and no activity of the lane was at hand, so
the hold buffers are priced at the top's own measured figures: 0.024 uW
a buffer from the 0.20 mW that top-route-4 saved with 8,239 fewer, and
0.101 uW from its remaining 1,491 buffers at 0.15 mW. The low end of each
range below uses 0.101 uW, the high end 0.024 uW. An SLVT cell back to
LVT saves 14.3 nW (lane) and 14.1 nW (top) of leakage (power-1g2), and a
spare flop is charged 0.64 uW, a top register's mean (6.43 mW for 10,061
registers in top-eco-2), though only its clock pin switches.

=============================================  ==============  ==================
Group                                          Release 1.1     Revision B
=============================================  ==============  ==================
A tile: hold buffers removed (3,091)                           -0.31 to -0.07
A tile: SLVT back to LVT (2,217)                               -0.03
A tile: spare flops (22)                                       +0.01
**A tile**                                     **9.261**       **8.93 to 9.17**
Eight tiles                                    74.09           71.5 to 73.4
SRAMs, by their views                          5.93            5.93
Top clock tree and gates                       3.27            3.27
Top registers                                  6.43            6.43
Top other cells (hold buffers among them)      2.01            1.89 to 1.98
Top spare flops (24)                                           0.02
The specification's SRAM figures               36.00           36.00
**Whole block,** ``power_mw``                  **127.72**      **125.0 to 127.0**
=============================================  ==============  ==================

We propose the goals ``power_mw`` at most 9.20 mW for a tile and
127.3 mW for the top, and ``cell_area_um2`` at most 5,400 and 5,650 um2.
Each is the high end of the prediction with a little room, and none is
above release 1.1's figure.

Not measured
------------

The lane's level-to-flat hold offset on its own paths was not measured,
and the lane's figures above rest on flat-1's 5.5 ps for it. The lane's
power by group and the power of a hold buffer in a tile were not
measured, since no lane activity or instance table was at hand and the
sign-off command was not run. The hold estimate works on the flow's
extraction after routing and counts a removed chain's own wire as
nothing, while the flow repairs after the tree on placement estimates.
The scaling by 1.08 and 1.31 stands for that difference. The repair
buffer figures leave the driver's added load out. The SLVT trial is on
the flow's extraction at SS alone, and did not check hold, which LVT
only helps. The SRAM class rests on the tree rule of finding H2, not on
a layout, and the reorder's 634 links on today's leaf nets. Crosstalk
was not analyzed.
