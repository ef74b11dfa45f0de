grade-1: first build of the 1.2 GHz grade, lane and top at 833 ps
=================================================================

The grade is release 1.1's RTL with ``clk`` at 833 ps, laid out anew at
both levels in release 1.1's footprint. The triage before it
(triage-1g2) found 144 endpoints of the released lane with less than
56 ps of setup slack, all of them in the DCT passes, the estimators and
the quantizer, and none at release 1.1's top. The lane's paths are cell
delay in long arithmetic, so the plan was Vt at synthesis, at the
released cell area, and sizing after placement.

Synthesis of the lane
---------------------

A tighter clock makes synthesis spend area, and the tile's outline and
its 58% start are frozen. Synthesis prices the leakiest Vt twin of a cell
as a little larger than the others (0.04 of its area by default), so it
reaches for larger LVT cells before it takes the SLVT twin, whose
footprint is the same. We synthesized the lane against the grade's
constraints with that price lowered, each run in about seven seconds,
and read cells, area, the estimate's slack and the SLVT share
(``scripts/vt_share.tcl`` on each netlist). The settings other than the
default were tried by setting ``LEAK_PRICE`` for ``tools/synth.tcl``, and
the high effort by a scratch copy of the script.

=================================  ======  =======  ==========  ==========  =====
Lane synthesis                     Cells   Area,    Estimate,   Ideal       SLVT
                                           um2      ps          WNS, ps
=================================  ======  =======  ==========  ==========  =====
Release 1.0, 889 ps                26,056  4,394.7  +15         -32.5       15.9%
833 ps, price 0.04 (default)       25,989  4,415.0  +6          -58.8       14.2%
833 ps, price 0.02                 25,893  4,421.3  +7          -34.3       20.2%
833 ps, price 0.01 (taken)         25,871  4,418.1  +10         -24.9       21.6%
833 ps, price 0                    25,874  4,414.2  +7          -25.6       26.4%
833 ps, price 0, high effort       25,222  4,376.6  +5          -43.7       29.0%
=================================  ======  =======  ==========  ==========  =====

Every setting stays within 0.6% of release 1.0's area. A price of 0.01
gave the best estimate and ideal slack while leaving room under the 32%
SLVT cap for sizing after placement. The high effort run merged two
registers (7,667 of 7,669), which the register policy of the project does
not allow, and was not used. The flow's settings for the grade's lane
(``flow/lane_1g2/config.mk``) are the released lane's, with the released
die given outright (``TILE_DIE``), so that the tile starts at 58.27% of
the same core.

Layout
------

Both levels ran to GDS in under a minute each. The lane's first layout
took the boundary at half the period (input and output delays of 417 ps).
The top took the grade's lane views, written as for the releases, one
corner a session from constraints without the port driver.

At the top, the SRAM clock gates are now synthesized in, so the step that
takes the SRAMs off the tree before clock tree synthesis takes each gate's
clock pin off instead, and hangs the gate on the trunk net nearest it
after the tree, as release 1.1's ECO did. The gate from synthesis is an
ICGx1, which is resized to ICGx4 there. Hold repair used 8 ps after the
tree and 11 ps on the routed design, the latter being the 8 ps of
release 1.0 plus the 2.8 ps by which sign-off read hold below the flow's
extraction on releases 1.0 and 1.1.

=====================================  =================  =================
Stage, flow's own timing at SS         Lane               Top
=====================================  =================  =================
Global placement                       +2.7 ps            +99.4 ps
Legalized                              +8.1 ps            +14.8 ps
Clock tree and repair                  +24.0 ps           +65.9 ps
Global route                           +16.3 ps           +0.5 ps, hold -2.5
Routed, extracted, SS / FF             +22.5 / +6.5 ps    +65.1 / +11.1 ps
=====================================  =================  =================

At global route the top's worst path ran from the merger's
``back_kind`` registers to its output word, launched 74 ps later than it
was captured, and routing recovered it.

Sign-off
--------

Both configurations gave SIGNOFF PASS with ``--record``: the lane with 28
checks and the top with 30.

==================================  ==============  ==============  ==============
Figure                              Release 1.1     grade-1, lane   grade-1, top
==================================  ==============  ==============  ==============
Period                              889 ps          833 ps          833 ps
Setup, SS                           +29.6 / +62.7   +31.3 ps        +75.3 ps
Hold, FF                            +9.6 / +3.0     +6.1 ps         +10.2 ps
Power, workload, TT                 127.7 mW        10.16 mW        135.7 mW
Static IR drop, VDD / VSS           0.70 / 0.71%    0.23 / 0.21%    0.71 / 0.73%
SLVT share                          14.4 / 0.5%     16.4%           1.3%
==================================  ==============  ==============  ==============

The release 1.1 column gives the lane, then the top. Flat timing of the
two routed levels at 833 ps, on the flow's extraction
(``make flat-timing-1g2``), gave +22.5 ps at SS inside a tile, +9.5 ps of
hold at FF, the fullness loop at +78.3 ps and the packer loop at
+209.6 ps.

The boundary, measured path by path
-----------------------------------

We timed every tile pin of the grade, 2,792 of them with a path, twice
on the sign-off run's own netlists and SS extraction: once through the
lane's SS model, as the top is signed off, and once flat with the lane's
netlist and parasitics in each tile. The worst path through each pin was
compared. Through the model the boundary paths read at most 6.7 ps
kinder than flat, on the scale broadcast into the tiles
(``lane[3].u_lane/scale_candidates[47]``, +110.3 ps against +103.6 ps).
The median difference was -0.5 ps on the inputs, and on the outputs the
model read 0.7 to 4.8 ps worse than flat. The worst boundary path had
+104.9 ps through the model and +103.6 ps flat.

The grade's constraints give the tile's side of the boundary only what
the model may overstate, so the lane's input and output delays went from
417 to 424 ps, taking the 6.7 ps from the tile's side. That is run
grade-2.

Failures and what was not checked
---------------------------------

The reset check at 833 ps (``make reset-xcheck-1g2``) failed in constant
quality, with the core still in constant bitrate after the update. The
update's first ring bit was lost: the bench started the image shift from
the core side while ``ring_clk`` was high, so the first bit was replaced
before a rising ring edge took it (453 shifts for 454 bits) and the core
got an image whose mode bit was the old one. At 889 ps the same step
started while ``ring_clk`` was low. The bench now waits for a falling
ring edge before any ring sequence, as the main testbench does, and
passes at both periods.

The top's hold repair took 3,036 hold buffers against release 1.1's
1,495. Of the new ones, 448 delay the path from the shadow configuration
registers to the working copy in ``u_config_core``, whose two clock gates
sit on branches 47 ps apart at FF (35 ps in release 1.1). The hold
buffers on the SRAM inputs fell from 525 to 421. This was noted and left
as it is.
