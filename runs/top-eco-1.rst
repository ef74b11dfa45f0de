top-eco-1: SRAM clock gates, prediction and first ECO run
=========================================================

Release 1.1 gates the clock of each of the ten SRAMs with its own
``ce_in``, as an ECO on release 1.0's routed top. Before any layout work we
predicted the power from release 1.0's sign-off run, and the first run of
the ECO script then showed that the layout tool's hold repair cannot be
used as it stands on the routed top.

Prediction
----------

The activity and instance power come from the sign-off run of release
1.0's top (the layout of run top-route-4, rebuilt by ``make top``), which
the sign-off command finished on 21 December 2026 (version 1.6d, SIGNOFF
PASS, 153.562 mW on the workload at TT). ``make sram-power`` runs
``scripts/sram_power.py`` on that run's files. It counts each SRAM's reads
and writes from the static probabilities of its ``ce_in`` and ``we_in``
over the run's 16,549 clk cycles (14,712.5 ns). A lane buffer's
``we_in`` is low exactly in its read cycles, and a staging SRAM's
``we_in`` is high exactly in its write cycles. The clock energy of 1.345 pJ
an edge is then charged only in access cycles, while each SRAM keeps its
switching and leakage power and the energy of its ``ce_in`` and ``we_in``
pins. Ten ICGx4 gates are added at their TT power with a 40 ps clock slew,
and the four BUFx4 buffers that drove an SRAM clock alone are removed.

=====================================  ==========  ======  ======  ===========  ===========
Instance                               ce_in duty  Reads   Writes  Release 1.0  Predicted
                                                                   (mW)         (mW)
=====================================  ==========  ======  ======  ===========  ===========
lane[0].u_buffer.u_sram.u_macro        11.36%      940     940     3.162        0.480
lane[1].u_buffer.u_sram.u_macro        11.32%      937     937     3.163        0.480
lane[2].u_buffer.u_sram.u_macro        11.42%      945     945     3.158        0.478
lane[3].u_buffer.u_sram.u_macro        11.41%      944     944     3.160        0.479
lane[4].u_buffer.u_sram.u_macro        11.32%      937     937     3.162        0.479
lane[5].u_buffer.u_sram.u_macro        11.35%      939     939     3.162        0.479
lane[6].u_buffer.u_sram.u_macro        11.32%      937     937     3.158        0.475
lane[7].u_buffer.u_sram.u_macro        11.34%      938     938     3.162        0.479
stage[0].u_sram.u_macro                29.37%      2,430   2,430   3.181        1.044
stage[1].u_sram.u_macro                29.37%      2,430   2,430   3.197        1.060
Ten SRAMs                                          12,377  12,377  31.666       5.933
Clock gates, 10 x ICGx4                                            0            0.030
SRAM clock buffers, 4 x BUFx4                                      0.064        0
Top, ``power_mw``                                                  153.562      127.795
=====================================  ==========  ======  ======  ===========  ===========

The prediction meets the release 1.1 goal of 139 mW by 11.2 mW. The
architecture's estimate of about 132 mW took 21% duty for the code SRAMs
and 54% for staging, which are the duties over the 30 streamed slices.
Over the whole sign-off run we see 11.3% and 29.4%, because ``rst_n`` is
held low for the first 4,589 ns and the run also fills and drains. Those
cycles clock the SRAMs for nothing in release 1.0 and not at all once they
are gated, and the whole-run duty is the one that sign-off measures.

First ECO run
-------------

``flow/scripts/sram_gate_eco.tcl`` put the ten gates in, routed them and
started the rounds of repair on extracted wires. The first round's
extraction found four endpoints short of the 5 ps hold margin (worst
+1.7 ps at FF), and the repair inserted 1,937 buffers:

::

   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1937 hold buffers.
   [INFO RSZ-9495] 378 endpoints meet hold too narrowly for coupling and
   variation. They are padded for up to 0.6 % of the area ...

The repair pads endpoints that already meet the margin, up to a share of
the area, so each round found new ones to pad (644 buffers in round 2 with
no violation left, 245 in round 3), and the script stopped at its limit of
six rounds. Release 1.0's own repair on the routed top had met the same
behaviour. The repair of each round now takes only the ends short of the
margin (``tools/eco_repair.tcl``), and run top-eco-2 is the result. This
run's database was not signed off.
