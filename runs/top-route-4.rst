top-route-4: the top's added cells and hold buffers, found and cut at their cause
=================================================================================

The top synthesizes to 26,070 cells, and top-route-3 placed 49,957
standard cells (taps and fill aside), so the flow had added about 23,900.
This run rebuilt the top from the same netlist, floorplan and lane views
with the fixes below (commits 53aa829, c1fbdf2 and f4bcc77), and ran the
whole sign-off command with ``--record`` after lane-route-3. It places
31,901 cells. The verdict line was::

   SIGNOFF PASS rawenc: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

Where the cells came from
-------------------------

We counted top-route-3's final DEF by the names that the flow gives the
cells it adds and traced every hold buffer chain back to its driver and
forward to its loads (``scripts/cell_kinds.py``, on the routed DEFs of
both runs, with the LEFs of the cells, SRAMs and lane).

=========================================  ===========  ===========
Cells, by kind                             top-route-3  top-route-4
=========================================  ===========  ===========
synthesized logic                          15,955       15,951
synthesized registers and clock gates      10,118       10,118
hold buffers, after the tree               4,019        1,453
hold buffers, at global route              5,711        0
hold buffers, routed repair                n/a          38
slew and load buffers                      9,505        397
timing repair buffers and clones           2,997        2,901
clock tree buffers                         746          746
fanout and wire buffers                    701          95
port buffers                               133          130
tie cells                                  72           72
**placed standard cells**                  **49,957**   **31,901**
=========================================  ===========  ===========

Three causes made most of the difference.

The scan chains were stitched by location before the clock tree was
built, so a chain crossed from one leaf of the tree to the next many
times. A link between two flops on one leaf never needed a hold buffer
(0 of 4,060 such links in top-route-3), while 3,719 of the 5,995 links
across leaves did. The flow now reorders each of the top's six chains
after the tree (``flow/scripts/scan_reorder.tcl``), leaf by leaf and
nearest flop first, keeping the first and last flop in place. The
chains' link length fell from 36,477 um to 23,360 um::

   scan_reorder: 9003 scan inputs relinked, 26 unloaded buffers removed
   chain 35 (clk): 1816 flops on 107 leaf nets, links 3805 um, before 7473 um
   chain 37 (ring_clk): 980 flops on 75 leaf nets, links 2662 um, before 6665 um

Hold repair at global route ran on clock wire estimates that read the
top's registers 20 to 40 ps late against extraction. It padded paths
that met: for example ``lane[5]`` ``word_data[5]`` to its ``held``
register read +11.2 ps on the tree's estimate and -6.8 ps at global
route, got two buffers, and signed off at +37.9 ps. The padded paths of
top-route-3 all ended between +38 and +103 ps. Repair at global route is
now skipped. The placement estimates after the tree track extraction to
about 10 ps, and a last repair on the routed, extracted design mends the
ends that routing leaves under 8 ps (38 buffers).

The layout tool's cures against switching neighbours buffered 7,606 nets
that run into or over the tiles, and resets, although no limit asks for
them and sign-off times without crosstalk. They are turned off at the top
from detailed placement on (``tools/README.rst`` gives the setting and
why it could not start at the floorplan).

The tiles' ``clk`` pins are clocked about 150 ps (FF) before the top's
registers, which is the lane's own insertion delay in its timing model,
so tile-to-top paths are balanced and were not a cause. The port buffers
are now kept from the tree onward, because repair after the tree had
rebuilt the logic behind ``out_ready`` and left that port on bare logic.

Hold-fixed endpoints
--------------------

=================================  =============  =============
Start to end                       top-route-3    top-route-4
=================================  =============  =============
top register to scan input         3,189 (4,574)  191 (298)
tile to top register               1,776 (2,107)  338 (191)
logic to top register              607 (1,254)    142 (260)
ring register to scan input        530 (532)      35 (35)
logic to SRAM                      215 (408)      204 (365)
all groups                         6,904 (9,730)  1,172 (1,491)
=================================  =============  =============

Endpoints first, hold buffers in parentheses. A buffer chain that serves
several ends counts once in the buffers.

Figures
-------

======================================  ==================  ==================
Figure                                  top-route-3         top-route-4
======================================  ==================  ==================
Placed standard cells                   49,957              31,901
Cell area                               7,209 um2           5,668 um2
Hold buffers                            9,730               1,491
Setup slack, func, SS                   +84.2 ps            +62.6 ps
Hold slack, func, FF                    +6.5 ps             +5.3 ps
Setup slack, shift, SS                  +702.3 ps           +687.8 ps
Clock latency, own registers, SS        436 ps              437 ps
Clock skew / port skew                  57 / 23 ps          50 / 20 ps
Wire length                             479,732 um          458,870 um
Power, workload, TT                     154.4 mW            153.6 mW
IR drop, VDD / VSS                      1.18% / 1.17%       1.17% / 1.17%
Router violations, DRC, LVS             0, clean, clean     0, clean, clean
======================================  ==================  ==================

Setup is 21.6 ps lower than in top-route-3 and still met. The worst
path now is the merger's slot select into its output register
(``u_merger.slot`` to ``out_data[4]``). We did not trace which of the
removed buffers had made it faster.

Power of the top's own instances on the sign-off workload at TT, by group
(``scripts/power_groups.py`` on the power check's instance table):

======================================  ===========  ===========
Group (mW)                              top-route-3  top-route-4
======================================  ===========  ===========
SRAM macros, by their Liberty           31.6         31.7
registers                               6.34         6.43
clock tree buffers and clock gates      3.39         3.37
synthesized logic                       0.77         0.97
slew and load buffers                   1.29         0.13
timing repair buffers and clones        0.39         0.67
hold buffers                            0.35         0.15
port, fanout and wire buffers           not split    0.10
**standard cells of the top**           **12.7**     **11.8**
======================================  ===========  ===========

The sign-off figure adds the eight tiles at the power of their own run
(8 x 9.261 mW) and the SRAMs at the specification's 6 and 3 mW on top of
their Liberty power. The "80 mW" of the top alone is therefore mostly the
SRAMs (31.7 mW in their views plus 36 mW from the specification). Every
SRAM macro draws about 3 mW in its view whether it is enabled or not,
because the view charges 1.345 pJ for each clock edge. Gating the SRAM
clocks when a macro is idle would save most of that, but it is an RTL
change and is left as a finding, not made here.

Own checks on this layout
-------------------------

Our own checks ran on the new top netlist (``make flat-timing vt-share
scan-shift-lane scan-shift-top round-trip``), and all passed. Flat timing,
with both levels' netlists and the flow's extracted parasitics (run
flat-3), gave:

=================================  ==========  ==========
Figure                             flat-2      flat-3
=================================  ==========  ==========
Flat setup, SS                     +24.3 ps    +24.3 ps
Flat hold, FF                      +6.9 ps     +7.2 ps
Fullness loop slack, SS            +95.3 ps    +103.3 ps
Packer loop slack, SS              +235.6 ps   +235.6 ps
SLVT share, top                    6.4%        0.5%
=================================  ==========  ==========

The scan shift check passed on all 38 chains (71,413 flops, the longest
1,918). The first sign-off run of this layout failed its ``levels``
check, because it started while lane-route-3 was still running and found
no passing run of the lane. The run above started after the lane's
verdict.
