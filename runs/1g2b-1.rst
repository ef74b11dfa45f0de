1g2b-1: the grade's second top, the ring's reset mended at 833 ps
=================================================================

The grade's second top is release 1.1's RTL with the ring mend of run
revb2-1 (``eco/ring_reset.patch``), laid out anew at 833 ps with the
grade's flow and settings on the grade's tiles (``make top-1g2b``). The
grade's lane is unchanged: its constraints already give the tile 424 ps
outside it, half the period plus the 7 ps model gap, so only the top
changes. ``rawenc_1g2b`` gives SIGNOFF PASS with all 30 checks that apply, against
the grade's locked limits, and ``rawenc_lane_1g2`` passes again on this
machine.

The ``ring_reset`` run of the grade's bench carries the same 26 captures
as revision B2's and passes them, with every other run of the grade
(``make ring-bench``). On release 1.1's RTL it stops at the first status
capture, and shortened copies stop at a ring cycle 2 and a ring cycle 3
status capture and at each defaults capture (``make ring-bench-bad``). The
first run of ``rawenc_lane_1g2`` here failed only ``frozen``, because the
released tile's DEF, its start, had not been built yet. The top's first
sign-off run was stopped for that reason and started again after the lane
passed. Its second ran the bench with the case of 18 captures and passed
every check; the case then took six phases in place of four (run
revb2-1), and the third run, with the case of 26 captures, gives the
figures below.

=====================================  ================  ================
Figure                                 Release 1.2       Second top
=====================================  ================  ================
Synthesized cells, sign-off count      26,134            26,151
Flow, setup SS / hold FF, extracted    +24.8 / +11.1 ps  +30.2 / +11.1 ps
Placed standard cells                  33,787            33,486
Hold buffers                           3,558             2,934
Flat setup / hold at 833 ps            +24.8 / +9.5 ps   +27.6 / +9.9 ps
Fullness / packer loop, flat           +104.2 / +249.2   +66.9 / +249.2
Sign-off setup SS / hold FF            +37.7 / +9.0 ps   +31.2 / +9.7 ps
Power, workload, TT                    136.58 mW         136.59 mW
Cell area                              5,825.5 um2       5,807.3 um2
=====================================  ================  ================

The fullness loop's flat slack fell by 37.3 ps with the new placement. It
is reported, not bounded. The own checks pass: SLVT on 2.09% of the cells,
scan shift through 38 chains and 71,415 flops (two more than release 1.2,
the new synchronizer's), the four-state reset check with the status read
in the first ring cycle after power-on, the scale round trip of 8 cycles
in both simulators, and the floorplan.

The verdict lines:

.. code-block:: text

   SIGNOFF PASS rawenc_lane_1g2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rawenc_1g2b: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: bench_slice_cycles=297 bench_header_latency_cycles=408 synth_cells=26151
   cell_area_um2=5807.3 power_mw=136.59 setup_slack_ns=0.031156 hold_slack_ns=0.009733

Setup at SS is 6.5 ps below release 1.2's +37.7 ps, hold at FF 0.7 ps
above its +9.0 ps, and IR drop is 0.71% on VDD and 0.73% on VSS. The
mutant group kills 90% and 85% of its mutants, with the same six
survivors as release 1.2 and revision B2. The ``record`` rows were written
by this run.

``make views-1g2b`` writes the views and reads them back at +30.2 ps
setup and +11.1 ps hold, equal to the flow's. Every port arc moved
against release 1.2's views, since the top was laid out again; the
integration notes give the ranges. No release run was made from a clean
clone, and the views were not timed against sign-off's extraction.
