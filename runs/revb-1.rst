revb-1: revision B's first lane and top, and the tile's hold offset
===================================================================

The first build of revision B laid out the released lane synthesis anew at
889 ps in the released outline, with the tile budget meant to be
tightened by the model-to-flat gap of release 1.1's boundary paths (run
triage-1g2), and the top on its views with release 1.1's patched RTL
and the top's existing clock scripts. It had no spare cells yet. Two
changes to the lane came from run revb-diagnosis:

* the chains are reordered on the tree, leaf by leaf, before timing
  repair (``flow/scripts/scan_reorder.tcl``, which the top already ran);
* timing repair first sizes cells and swaps Vt alone, and buffers only
  where that falls short.

The constraints wrote that budget as 432 ps of input delay and 439 ps of
output delay. A delay outside the tile must grow to give time up inside
it, so these eased the tile's port paths by 12 and 5 ps against half the
period instead of tightening them by 11.1 and 4.6 ps. Revision B and
releases 1.3 and 1.4 were laid out and signed off with them. Run revb2-1
signs off the same tile against 456 and 449 ps.

The lane's hold margin was 6 ps (0.6 ps flow-to-sign-off offset and the
5.5 ps whole-die flat figure of flat-1) and the top's 3 ps.

=====================================  ==================  ==================
Lane                                   Release 1.1         revb-1
=====================================  ==================  ==================
Placed standard cells                  31,926              28,648
Hold buffers                           3,671               832
Logic rebuilt by repair (``remap``)    1,013               0
Repair buffers (``rebuffer``)          1,086               1,000
Clock tree buffers                     513                 516
SLVT share                             14.4%               16.3%
Cell area                              5,552.5 um2         5,285.9 um2
Sign-off setup SS / hold FF            +29.6 / +9.6 ps     +29.8 / +8.4 ps
Power on the workload, TT              9.261 mW            9.260 mW
=====================================  ==================  ==================

The lane's sign-off run (without ``--record``) passed every group but
``record``, which had no row yet. The power split of release 1.1's lane,
taken for this comparison with ``signoff run signoff/rawenc_lane.toml
--only power``, and of revb-1 (mW):

================  ===========  ========
Group             Release 1.1  revb-1
================  ===========  ========
Clock             2.803        2.830
Sequential        5.022        5.027
Combinational     1.436        1.403
Leakage           0.081        0.082
================  ===========  ========

So the 2,839 hold buffers that went saved only 0.03 mW. Most of them sat
on scan links, whose predecessor's ``QN`` toggles with its data, and a
buffer there draws little. run revb-diagnosis had priced them at 0.024 to
0.101 uW each from the top's records, which is why its lane prediction
(8.93 to 9.17 mW) was low.

Of the 832 hold buffers, ``make added-cells LEVEL=lane`` on this layout
put 546 on scan links across leaf nets (503 links), 277 on tile inputs,
8 on scan inputs and one on a functional path. It found 478 of the 503
scan chains not needed at a margin of 0 ps, so the margin set the count.

Tile hold offset
----------------

``make hold-offset`` timed every tile endpoint at FF flat, with the top
of this run and its eight tiles, and in the tile alone, on the flow's
extraction::

   tile_hold_offset: 66272 tile endpoints under 40.0 ps flat, tile alone less flat: median +0.00 ps, range -2.23 to +0.01 ps
   tile_hold_offset: worst flat 9.06 ps at lane[0].u_lane/u_coefstore.g_entry[9].entry[109]$_SDFF_PP0_/SI, 9.06 ps alone

No tile endpoint reads hold more than 0.01 ps worse flat than alone, so
the level-to-flat offset on the tile's own paths is nil. The worst flat
hold of this run, +5.6 ps, lies at the top, on a scan link in
``lane[0].u_buffer``. The lane's margin is therefore the flow-to-sign-off
offset alone, 0.6 ps, set as 1 ps. ``make hold-offset-bad`` gives the
reader a list cut in mid-line, which it refuses::

   tile_hold_offset: FAIL: build/hold_offset/cut.txt:24: unparsed line: g_estimator[0].u_estimator.u_quant.mapped[7]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)

The top
-------

With the top's existing clock scripts at a 3 ps margin, the top placed
32,112 standard cells with 2,033 hold buffers, most of them on the SRAM
inputs, whose clocks arrived after their input registers. Flow timing
+53.1 ps setup and +5.6 ps hold, flat +25.9 ps setup and +5.6 ps hold,
loops +115.2 ps (fullness) and +265.8 ps (packer).

Trials on the lane
------------------

Each trial rebuilt the lane from this run's placement in a scratch
folder.

* ``repair_timing -recover_power`` with sizes kept gave back no SLVT
  cell. The lane came out as revb-1.
* Sizing on the failing paths alone (``-few_cells``) in the first repair
  kept 4,389 SLVT cells instead of 4,679, for 264 more cells (more repair
  buffers and rebuilt logic) and +30.9 ps at SS in the flow.

Neither went further. A Vt recovery on the routed tile came instead (run
revb-2).

What this run decided
---------------------

* The lane's hold margin is 1 ps, from the offsets measured here and in
  revb-diagnosis.
* Hold repair after the tree touches only the ends that miss the margin.
  The default kept slack in hand elsewhere, so a second pass with one
  short end put in 384 buffers.
* The top's SRAM gates, configuration copy and merger need clock scripts
  of their own (run revb-2).
