revb-3: revision B's clock trees and placement repair, power and area goals met
===============================================================================

This run took up the two power goals that revb-2 left open, and a cell
area miss at the top that its first top build brought. Each change came
from a trial whose figures are below, and each is a setting or a hook of
revision B's flow alone:

* the lane's clock tree aims its leaves at 50 ps of slew at SS
  (``REVB_LANE_CLOCK_TREE`` in ``tools/flow.mk``);
* the top's timing-driven placement keeps none of its repairs
  (``GPL_KEEP_OVERFLOW = 0`` in ``flow/top_revb/config.mk``);
* the top's port buffers are put beside their pins after global placement
  (``flow/scripts/port_buffers.tcl``).

Both levels were then built as ``make lane-revb top-revb`` leaves them and
signed off with ``--record``.

Lane: the clock tree
--------------------

The tree builder reports what bounds the leaves of a tree. In revb-2 it
read::

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a
   slew of 32.6 ps at the registers (the libraries' pace and -load_ratio;
   -max_slew sets another) and drive 64 pin(s) at most (the most that a
   leaf drives).

At that slew the leaf clusters are bounded by slew, not by their size, so
their number follows how far apart the registers lie. revb-1 (no spare
cells) had 445 leaves, revb-2 512 on the same 7,669 sinks, with the
registers placed around the fixed spare groups. Three trials ran the
tree, repair and routing again from revb-2's placed tile, each with a
leaf slew aim; the power is a session estimate on the sign-off workload's
activity, which read revb-2's routed tile at 9.61 mW where sign-off read
9.53 mW:

==========================  ======  ======  =====  ==============  ==========  ==========
Tree settings               Tree    Leaves  Skew   Latency, SS     Clock       Tile
                            cells                                  power       power
==========================  ======  ======  =====  ==============  ==========  ==========
revb-2 (32.6 ps)            601     512     7.2    245.2 to 252.4  3.16 mW     9.61 mW
``-max_slew 40``            520     441     8.4    245.7 to 254.1  2.75 mW     9.20 mW
``-max_slew 50``            493     424     11.6   217.2 to 228.8  2.67 mW     9.14 mW
``-max_slew 50``, 32 a      511     434     8.8    246.4 to 255.2  2.68 mW     9.16 mW
leaf at most
==========================  ======  ======  =====  ==============  ==========  ==========

The flow's setup at SS on the routed tile was +14.9 ps in the first two
trials and +15.1 ps in the third, against +15.0 ps in revb-2, and hold at
FF +1.1 ps in all three. The registers' own clock power hardly moves with
the slew: an SDFHx1 clock pin draws 2% more at 40 ps than at 20 ps in the
library. The lane takes ``-max_slew 50``, the fewest tree cells. Sign-off
allows 60 ps of clock-pin slew at TT, and the tile's sign-off run read
35.6 ps.

The lane's sign-off run passed every group but one::

   FAIL  goals        3 of 4 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row rawenc_lane_revb:goals:power_mw: remove the row
   figures: ... synth_cells=26056 ... cell_area_um2=5255.4 ... power_mw=9.0711 period_ns=0.889 setup_slack_ns=0.019548 hold_slack_ns=0.000715 ...
   SIGNOFF FAIL rawenc_lane_revb (not signed off): 27 passed; failed: goals

The run had started before the power rows were taken out of
``signoff/pending``; the goal itself passed at 9.07 mW against 9.20 mW.
Release 1.3 (run release-1.3) signs the same tile off without the row.

Top: what placement kept
------------------------

The top built on the new tile first came out at 5,702.2 um2 of placed
standard cells (cell classes of ``make added-cells-revb``), over the
5,650 um2 goal, against 5,619.8 um2 in revb-2. Its tree had 909 cells
(900 in revb-2), and a trial of the same ``-max_slew 50`` at the top took
only 818 to 810 ``clk`` tree cells, since the top's leaves are not bounded
by slew. The growth lay in placement: 3,330 repair buffers (533.8 um2)
stood in the placed netlist before the tree, 362 of them on ``scan_en``,
and the global placement log read::

   [INFO GPL-0100] Timing-driven iteration at 210, virtual: false.
   [INFO GPL-0100] Timing-driven iteration at 261, virtual: false.
   [INFO GPL-1013] Total timing-driven delta area: 562.50 (+11.01%)

Timing-driven placement times the tiles' arcs with ideal clocks. A tile's
registers then sit later than the top's by the tile's own clock insertion,
and the new tile's insertion is about 28 ps shorter than revb-2's (217 to
229 ps on its tree against 245 to 252 ps), so the paths into the tiles
looked tighter before the tree than they are after it. A trial from the
same floorplan with ``GPL_KEEP_OVERFLOW = 0``, whose repairs stay
virtual, had 5,447.1 um2 after placement, 5,569.5 um2 and 744 tree cells
after the tree, and +34.4 ps of setup at SS on global-route estimates.

That trial's views showed what the kept repairs had also done. With
nothing kept, 125 of the 201 port buffers ended over 50 um from their
pins, up to 276 um (``scan_out[31]``), and the long wire behind each
buffer gave seven ``scan_out`` ports between 379 and 594 ps of
transition at SS, against at most 167 ps in release 1.1. Repair leaves a
port buffer's own net alone. ``flow/scripts/port_buffers.tcl`` now puts
each buffer farther than 20 um at the core point nearest its pin before
legalization::

   port_buffers: 143 of 201 port buffers moved beside their pins

The farthest then ended 107 um from its pin where a tile stands in the
way (117 um in release 1.0's top), and the trial, routed, kept +64.1 ps of
setup at SS, +3.1 ps of hold at FF, 5,574.8 um2 and no router violation.

Top: sign-off
-------------

The top, rebuilt with both placement changes, was signed off on every
group but ``drc`` (about 50 minutes at the top, left to the release run)
with ``--record``, after the lane's run had passed::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... synth_cells=26081 ... cell_area_um2=5574.8 wire_length_um=4.3806e+05 power_mw=126.36 period_ns=0.889 setup_slack_ns=0.077402 hold_slack_ns=0.002326 ...
   SIGNOFF PARTIAL rawenc_revb (not signed off): 29 passed; not applicable: record; not run: antenna, drc, rebuilt, faults

The lane's second run, on the same tile with the pending list empty, gave
``SIGNOFF PASS rawenc_lane_revb: 28 passed``. The top's own cells draw
11.85 mW on the workload (revb-2 11.90 mW, release 1.1 11.71 mW), the
SRAM views 5.94 mW, and each tile counts at 9.07 mW. Static IR drop is
0.72% on VDD and 0.71% on VSS at the top, 0.23% and 0.29% in a tile.
Flat timing at 889 ps gives +14.9 ps of setup at SS and +1.1 ps of hold
at FF; the loops keep +77.6 ps (fullness) and +257.4 ps (packer). The
fullness loop had +107.3 ps in revb-2: its registers in ``u_rate`` now
rely on repair after the tree alone.

The hold buffers at the top by class (``make added-cells-revb``): 157 on
input port paths, 87 on scan links across leaf nets, 2 from a scan
input port and 1 on a functional path, 247 in all, against 1,495 in
release 1.1 and 374 in revb-2. The tile's 317: 187 on tile inputs, 124 on
scan links across leaf nets and 6 from scan input ports.

Each SRAM's clock on the routed top at FF, by ``make sram-clocks-revb``,
which now measures the lead over the registers that drive each SRAM's
inputs and fails below 58 ps (and fails, as it should, on release 1.1's
routed top, whose leads go down to -26.0 ps):

==============  ============  ================  =============  ==============================================
SRAM            Clock, FF     Input hold, FF    Routed lead    Over the register
==============  ============  ================  =============  ==============================================
``lane[0]``     168.7 ps      +60.3 ps          65.4 ps        ``lane[0].u_buffer.read_now``
``lane[1]``     169.7 ps      +59.1 ps          64.3 ps        ``lane[1].u_buffer.read_now``
``lane[2]``     163.5 ps      +58.1 ps          66.8 ps        ``lane[2].u_buffer.store_slot``
``lane[3]``     154.5 ps      +68.3 ps          76.1 ps        ``lane[3].u_buffer.queue_entry[2].held[28]``
``lane[4]``     169.5 ps      +62.8 ps          63.2 ps        ``lane[4].u_buffer.count[0]``
``lane[5]``     171.6 ps      +44.1 ps          61.1 ps        ``lane[5].u_buffer.store_offset[0]``
``lane[6]``     165.7 ps      +56.4 ps          64.8 ps        ``lane[6].u_buffer.count[2]``
``lane[7]``     162.3 ps      +63.3 ps          68.3 ps        ``lane[7].u_buffer.head_pointer[0]``
``stage[0]``    164.9 ps      +59.9 ps          71.4 ps        ``u_writer.write_pixels[9]``
``stage[1]``    169.1 ps      +64.9 ps          67.3 ps        ``u_writer.write_pixels[9]``
==============  ============  ================  =============  ==============================================

Views read back
---------------

``make views-revb`` fails again, now on the top's worst path itself
(``u_rate.fullness[1]`` to ``u_rate.status_index[0]`` in the first top
build): the views read +67.5 ps where the flow read +63.2 ps. Timed stage
by stage in both tools on the same netlist and extraction, the paths
differ only in cell delays, on cells whose Liberty tables depend on the
states of their other inputs: an OA331x1 from A1 to Y, falling, took
34.9 ps in the read-back and 38.6 ps in the flow at the same 19.2 ps of
input slew and 0.6 fF of load. The timer of the read-back is the one that
sign-off runs. The check's 1 ps tolerance assumed that the two timers
differ only by rounding, which does not hold for these cells, and the
check stays failing.

On the final top the read-back gives::

   FAIL: timing: func setup at SS, views +68.6 ps, flow +64.1 ps, difference +4.5 ps
   ok: timing: func hold at FF, views +3.2 ps, flow +3.1 ps, difference +0.1 ps

Every other item of the check passes: files, constraints, GDS, pins,
supplies, obstructions and both Liberty views. ``make views-diff-revb``
gives the views' clock insertion at 20 ps of slew, rising, as
241.9 to 428.4 ps at SS and 146.7 to 255.2 ps at FF for ``clk`` (release
1.1: 282.0 to 443.4 and 170.5 to 271.0 ps), and the hand-off constraints
put the mean ``clk`` arrival at 432.7 ps at SS and 251.6 ps at FF. With
the port buffers beside their pins the largest output transition at SS is
85.1 ps (``scan_out[19]``, 167.3 ps in release 1.1, 594 ps in the trial
without the port-buffer step), and the largest input capacitance
18.8 fF (27.9 fF).

Before and after
----------------

Release 1.1 is lane-route-3 and top-eco-2 (cell kinds from
revb-diagnosis); revb-2 and revb-3 are this job's runs. Slacks are the
sign-off command's, flat figures the flow's extraction timed flat.

=========================================  ==================  ==================  ==================
Figure                                     Release 1.1         revb-2              revb-3
=========================================  ==================  ==================  ==================
Setup at SS, lane / top                    +29.6 / +62.7 ps    +19.3 / +67.0 ps    +19.5 / +77.4 ps
Hold at FF, lane / top                     +9.6 / +3.0 ps      +0.6 / +2.4 ps      +0.7 / +2.3 ps
Flat setup / hold                          +24.3 / +5.8 ps     +15.0 / +1.2 ps     +14.9 / +1.1 ps
Fullness / packer loop, flat, SS           +103.3 / +235.6 ps  +107.3 / +259.5 ps  +77.6 / +257.4 ps
Placed standard cells, lane / top          31,926 / 31,839     28,585 / 30,755     28,405 / 30,228
Cell area, lane / top                      5,552.5 / 5,671.4   5,289.8 / 5,625.3   5,255.4 / 5,574.8
                                           um2                 um2                 um2
Hold buffers, lane / top                   3,671 / 1,495       388 / 374           317 / 247
Timing repair buffers, lane / top          895 / 2,688         882 / 2,583         882 / 367
Slew, load and length buffers, top         491                 272                 1,959
Clock tree buffers, lane / top             513 / 742           601 / 900           493 / 830
SLVT share, lane / top                     14.4% / 0.5%        10.4% / 0.9%        11.9% / 3.9%
Power, a tile, TT                          9.261 mW            9.530 mW            9.071 mW
Tile groups: clock / sequential /          2.803 / 5.022 /     3.104 / 5.061 /     2.621 / 5.079 /
combinational / leakage                    1.436 / 0.081 mW    1.365 / 0.066 mW    1.371 / 0.070 mW
Power, ``power_mw``, top                   127.7 mW            130.1 mW            126.4 mW
Top instances: own cells / SRAM views      11.71 / 5.93 mW     11.90 / 5.93 mW     11.85 / 5.94 mW
IR drop, lane / top, worst rail            0.23% / 0.71%       0.24% / 0.72%       0.29% / 0.72%
Router violations, DRC, LVS                0, clean, clean     0, clean, clean     0, clean, clean
=========================================  ==================  ==================  ==================

The top's repair moved from placement to the steps after the tree: its
slew, load and length buffers rose as its timing repair buffers fell, and
the two together hold 182.5 um2 against 231.5 um2 in revb-2.

Not run or not met
------------------

* The top's ``drc`` group was left to the release run, where it passed
  (run release-1.3).
* ``make views-revb`` fails on setup by 4.5 ps against its 1 ps
  tolerance, for the cause above.
* Crosstalk was not analysed.
* The lane's mutant survivors are unchanged: 26 of 30 caught, and the
  top's 27 of 30 and 17 of 20 control mutants.
