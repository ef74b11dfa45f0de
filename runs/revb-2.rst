revb-2: revision B with spare cells, measured margins and its own top clock tree
=================================================================================

This run built both levels of revision B as ``make lane-revb top-revb``
leaves them, and ran the sign-off command on each with ``--record``.
Against revb-1 it adds:

* spare cell groups, 25 in each tile on a 5 x 5 grid and 24 at the top
  (9 x 2 in the band, 1 x 3 in each half of the west region), placed and
  fixed after the taps (``flow/scripts/spare_cells.tcl``); the spare
  flops leave the clock while the tree is built and then join the
  nearest leaf of the ungated ``clk``, before the chains are reordered;
* the lane's hold margin of 1 ps (revb-1), repair after the tree at the
  ends that miss it only, no repair at global route, and a last hold
  repair on the routed tile at the same 1 ps;
* SLVT cells back to LVT on the routed tile wherever their paths keep
  15 ps of setup (``flow/scripts/vt_recover.tcl``)::

     vt_recover: round 1, 1331 of 4346 SLVT cells LVT, 3015 back to SLVT
     vt_recover: round 2, 1331 of 4346 SLVT cells LVT, 0 back to SLVT

* the top's clock scripts: the configuration's shadow and working gates
  side by side and on one net, the merger's 224 clock pins on one branch,
  and each SRAM gate tapped where the macro's clock leads its input
  registers by at least 64 ps at FF on placement estimates (58 ps and
  6 ps that routing took back in trials), with a gate of ICGx8DC.

Lane
----

The lane's sign-off run passed every group but its power goal::

   FAIL  goals        2 of 3 items passed, 0 s
           fail power_mw: 9.5302 (at most 9.2)
   figures: ... cell_area_um2=5289.8 ... power_mw=9.5302 period_ns=0.889 setup_slack_ns=0.019278 hold_slack_ns=0.000569 ...
   SIGNOFF FAIL rawenc_lane_revb (not signed off): 27 passed; failed: goals

With the miss listed in ``signoff/pending`` the verdict is SIGNOFF OPEN.
The clock tree came out with 601 buffers, 512 of them at the leaves,
against 516 (445) in revb-1 on the same sinks, and clock power rose from
2.83 to 3.10 mW. Between the two runs only the placement changed: the
spare groups stand fixed on the grid, and the placer put the registers
differently around them. A build between the two, with the spare flops
left on the clock for the tree builder, had 575 tree buffers and drew
9.38 mW. The clock tree's size was not brought back in this run, and the
power goal of run revb-diagnosis (9.20 mW) stays open. Its prediction
also priced the lane's hold buffers at the top's figures, while revb-1
showed that 2,839 fewer of them saved about 0.03 mW.

The lane's hold buffers, by the classes of revb-diagnosis
(``make added-cells-revb``):

====================================  ===========  ==========
Class                                 Release 1.1  revb-2
====================================  ===========  ==========
Scan link across leaf nets            3,319        139
Tile input                            343          241
Scan input port to its first flop     9            8
Functional path                       0            0
**All**                               **3,671**    **388**
====================================  ===========  ==========

Top
---

The top's sign-off run passed every group but its power goal and the
level check, which reads the lane's verdict::

   PASS  drc          3 of 3 items passed, 3153 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rawenc_lane: build/signoff/rawenc_lane_revb/report.json says FAIL
   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 130.08 (at most 127.3)
   figures: ... synth_cells=26048 ... cell_area_um2=5625.3 ... power_mw=130.08 period_ns=0.889 setup_slack_ns=0.066993 hold_slack_ns=0.002414 ...
   SIGNOFF FAIL rawenc_revb (not signed off): 28 passed; failed: levels, goals

Each tile counts at the 9.53 mW of its own run, 2.15 mW more for the
eight than in release 1.1. The top's own cells draw 11.90 mW against
11.71 mW, its clock tree having grown from 742 to 900 buffers with the
SRAM taps and the merger's branch. Both misses are listed in
``signoff/pending``, which makes the verdict SIGNOFF OPEN.

The hold buffers at the top, by class:

====================================  ===========  ==========
Class                                 Release 1.1  revb-2
====================================  ===========  ==========
SRAM input                            673          0
Scan link across leaf nets            338          196
Tile output to top register           217          31
Input port                            148          146
Functional path                       100          0
Configuration copy                    17           0
Scan input port                       2            1
**All**                               **1,495**    **374**
====================================  ===========  ==========

The configuration's two gates sit side by side on one net, with mean
clocks of 247.7 and 248.0 ps after the tree, and the copy kept +7.4 ps of
hold at FF before repair. The merger's worst path was the top's worst in
trials with the old tree, with 34 to 38 ps of clock skew at SS. On one
branch that skew was 12 to 16 ps in trials of this tree. The grade would
take both changes and the SRAM taps in its next build; it stays as
released.

Each SRAM's clock on the routed top at FF (``flow/scripts/sram_clocks.tcl``);
the lead over the input registers is the tree step's, on placement
estimates:

==============  ===============  ===========  ================  =============
SRAM            Lead after tree  Clock, FF    Input hold, FF    Hold buffers
==============  ===============  ===========  ================  =============
``lane[0]``     72.2 ps          161.3 ps     +63.8 ps          0
``lane[1]``     74.2 ps          159.3 ps     +64.7 ps          0
``lane[2]``     65.9 ps          172.6 ps     +55.6 ps          0
``lane[3]``     78.8 ps          158.3 ps     +72.8 ps          0
``lane[4]``     64.2 ps          171.6 ps     +58.5 ps          0
``lane[5]``     65.9 ps          169.0 ps     +49.1 ps          0
``lane[6]``     86.3 ps          153.4 ps     +74.4 ps          0
``lane[7]``     68.9 ps          168.6 ps     +59.5 ps          0
``stage[0]``    74.2 ps          160.0 ps     +61.3 ps          0
``stage[1]``    72.4 ps          162.1 ps     +56.4 ps          0
==============  ===============  ===========  ================  =============

The input hold slack already includes the SRAM views' 50 ps and the 8 ps
uncertainty. The routed leads were not measured apart.

Flat timing and own checks
--------------------------

======================================  ==============================
Check                                   revb-2
======================================  ==============================
Flat setup at SS / hold at FF           +15.0 / +1.2 ps
Fullness loop / packer loop, flat, SS   +107.3 / +259.5 ps
Scan shift, lane / top                  4 chains, 7,694 flops / 38
                                        chains, 71,637 flops, pass
SLVT share, lane / top                  10.4% / 0.9%
Floorplan, lane / top                   pass, spare grid held
Floorplan, one spare group removed      fails as it should
Views read back (``views-revb``)        fails: setup at SS +60.0 ps
                                        through the views, +58.4 ps
                                        in the flow, 1.6 ps apart
                                        against 1 ps allowed
======================================  ==============================

The flat hold of +1.2 ps lies inside a tile (``u_coefstore``), where the
tile alone reads the same. The views' read-back times the routed top
through the tile's Liberty views in the open timer, and its worst setup
path (``u_rate.fullness`` to ``u_rate.status_index``) is not the flow's;
the difference was not traced in this run, and the check stays failing.

Before and after
----------------

Release 1.1 is lane-route-3 and top-eco-2 (hold buffer classes and cell
kinds from revb-diagnosis); revision B is this run. Slacks are the
sign-off command's, flat figures the flow's extraction timed flat.

=========================================  ======================  ======================
Figure                                     Release 1.1             Revision B, revb-2
=========================================  ======================  ======================
Setup at SS, lane / top                    +29.6 / +62.7 ps        +19.3 / +67.0 ps
Hold at FF, lane / top                     +9.6 / +3.0 ps          +0.6 / +2.4 ps
Flat setup / hold                          +24.3 / +5.8 ps         +15.0 / +1.2 ps
Fullness / packer loop, flat, SS           +103.3 / +235.6 ps      +107.3 / +259.5 ps
Placed standard cells, lane / top          31,926 / 31,839         28,585 / 30,755
Spare cells among them, lane / top         none                    275 / 264
Cell area, lane / top                      5,552.5 / 5,671.4 um2   5,289.8 / 5,625.3 um2
Hold buffers, lane / top                   3,671 / 1,495           388 / 374
Repair buffers, lane / top                 895 / 2,688             882 / 2,583
Clock tree buffers, lane / top             513 / 742               601 / 900
SLVT share, lane / top                     14.4% / 0.5%            10.4% / 0.9%
Power, a tile, TT                          9.261 mW                9.530 mW
Tile groups: clock / sequential /          2.803 / 5.022 /         3.104 / 5.061 /
combinational / leakage                    1.436 / 0.081 mW        1.365 / 0.066 mW
Power, ``power_mw``, top                   127.7 mW                130.1 mW
Top instances: own cells / SRAM views      11.71 / 5.93 mW         11.90 / 5.93 mW
IR drop, lane / top                        0.23% / 0.71%           0.24% / 0.72%
Router violations, DRC, LVS                0, clean, clean         0, clean, clean
=========================================  ======================  ======================

The lane's release 1.1 groups are from the sign-off command's power group
alone on the released lane, run for this comparison. Cells are counted by
``make added-cells-revb`` as revb-diagnosis counted release 1.1's: tie
cells apart (the spare groups' 50 and 48 among them), the top's clock
tree with the SRAM gates' tap buffers and the merger's branch buffer.

Not run or not met
------------------

* Both power goals are missed and listed in ``signoff/pending``.
* The views' read-back fails on setup by 0.6 ps beyond its tolerance.
* Crosstalk was not analysed.
* No release 1.3 was made: the release run of seven configurations did not
  start, since revision B is not signed off.
