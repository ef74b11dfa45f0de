Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it and worked concrete cases through it. A
second reading of the plan added the cases S1 to S5. Each finding below has
the case that failed, its severity, the fix (or why there is none), and the
test or run that covers it. Run names are those of the top-level testbench
(``+test=NAME``). The status column says whether that cover has been run on
the design as it stands.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - With lane writes first at the single-port lane SRAM, 296 to 300-word
       slices lost 26 to 37 merger cycles a slice. Header latency grew to
       503 cycles by the fourth slice and input slowed to about 330 cycles
       a slice.
     - serious
     - The merger reads first, each lane buffer has a four-word write
       queue, and the lane stalls its coder while two or more words wait.
     - ``dense``: every header within 450 cycles, mean slice cycles at
       most 300
     - passes on RTL: 297 cycles a slice, headers within 415
   * - R2
     - After backpressure was released, a lane's first block of slice
       ``n + 1`` was ready at 316 cycles but the new scale came at 348, so
       eight coefficients used the old scale.
     - serious
     - The scale carries a slice tag, and a lane quantizes a slice only
       once it holds that slice's scale.
     - ``backpressure`` (bit-exact through the catch-up); lane assertion
     - passes on RTL
   * - R3
     - The kit's fakeram_256x128 model ORs each write into the old word, so
       staging read X or the OR of two slices and nothing matched.
     - serious
     - Overwrite models of both SRAMs of our own, used in every simulation.
     - ``workload`` on RTL and netlists (both staging buffers many times)
     - passes on RTL and on the netlists of both levels (lane-route-3, top-route-4)
   * - R4
     - A ring reset cleared a request toggle that the core read as an
       update. An update could change registers under the core's copy, the
       reload had no handshake, and a second update while one was pending
       was lost.
     - serious
     - Four-phase request with idle 0 on both sides, shadow applied at a
       decision, reload through the same handshake, refusal and a flag for
       an update while pending, pending bit in the status.
     - ``ring_reset``, ``config`` (refused update), ``core_reset`` (reload)
     - passes on RTL
   * - R5
     - A core reset after beat 150, or one lost beat upstream, misframed
       every later slice, and a reset mid-output left the DMA counting the
       next slice's words as the old one's.
     - serious
     - A slice is exactly 297 beats ending with ``in_last``. An early
       ``in_last`` drops the partial slice and a missing one drops beats up
       to the next ``in_last``. The DMA's stream resets with ``rst_n``.
     - ``framing``, ``core_reset`` (mid-slice and mid-output), following
       slices bit-exact
     - passes on RTL
   * - R6
     - The activity flop closed the clock gate on the first edge, so gated
       flops stayed X after power-up and kept a partial word after a core
       reset.
     - serious
     - The core reset opens every clock gate and lasts four cycles after
       the synchronizer.
     - four-state reset simulation, including constant-quality mode;
       ``core_reset``
     - passes on RTL (reset check and ``core_reset``)
   * - R7
     - ``in_ready`` and ``out_valid`` cleared one cycle after the
       synchronized reset, so a beat was taken while staging was in reset.
     - serious
     - The synchronized reset forces both low in the same cycle, and beats
       taken in the synchronizer's two cycles are dropped with the slice.
     - ``core_reset``: both signals checked in every reset cycle and a
       transfer in the first cycle after
     - passes on RTL
   * - R8
     - The header table left out 11 to 15 cycles of pipeline stages.
     - minor
     - The table lists them.
     - ``workload``: ``header_latency_cycles``
     - passes on RTL: 407 cycles
   * - R9
     - At one coefficient a cycle a green block could not leave its
       transpose store in the 12 cycles before the lane's next green row.
     - minor
     - The column pass takes one 8-point column a cycle.
     - lane assertion that no row transfer stalls inside a slice
     - assertion never fired in any run
   * - R10
     - Lanes 0 to 3 and 4 to 7 receive green and chroma rows in different
       orders, and a lane could not pick the weight matrix.
     - minor
     - A 2-bit plane code goes with every transfer.
     - bit-exact output in every run
     - passes on RTL
   * - R11
     - The floorplan sums did not close, and 3,600 um2 left about
       0.085 um2 a combinational cell.
     - minor
     - Tile of about 3,950 um2 of cells at 58% (83 x 82 um), die
       412 x 206 um as a stated sum.
     - first synthesis and placement (runs/)
     - done (lane-syn-1, lane-place-1, top-place-1)
   * - R12
     - A capture on the edge where ``F`` changed could read a mix of old
       and new bits.
     - minor
     - The core keeps a status copy that changes only under its own
       handshake.
     - ``config``: a status capture after every slice of a stretch
     - passes on RTL (four slices in a row)
   * - R13
     - A synchronizer on ``ring_rst_n`` would ignore the first ring cycles
       after the reset.
     - minor
     - ``ring_rst_n`` is synchronous to ``ring_clk`` and timed like the
       other ring ports.
     - ``ring_reset``: a configuration shifted in the first cycle after the
       reset
     - passes on RTL
   * - R14
     - The first slice after a core reset used the default scale, set
       before the reload.
     - minor
     - The first slice waits for the reload and uses the configured index.
     - ``core_reset`` with a non-default initial index
     - passes on RTL (reload at index 20)
   * - R15
     - The claim that the kit ships a fakeram7_128x64 model.
     - not taken
     - Its Verilog is an empty black box, so we still need our own model.
       Its Liberty and LEF are used as they are.
     - as R3
     - done

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - S1
     - With a two-block coefficient store, one 63-word lane among 27 to
       38-word lanes stalls its coder 51 cycles behind the merger, holds
       both slots, and delays the next slice's transfers to about 360
       cycles, so slices take about 335 cycles and headers pass 450.
     - serious
     - The coefficient store holds three blocks, and ``row_room`` needs only
       one free slot and empty transpose stores.
     - ``onelane``: 298-word slices with lane 4 at 63 words, headers within
       450, mean slice cycles at most 300
     - passes on RTL with lane 4 at 49 words, the most that pixel data gives; headers within 438
   * - S2
     - The top's IR-drop analysis sees only the SRAMs' 36 mW and none of
       the tiles' current, so it can pass while the drop at the tile pins
       is far higher.
     - serious
     - Each tile's power from its own sign-off run with the sustained
       activity is applied at its supply pins in the top's analysis, which
       is fed at the SoC's bumps. The run's notes give the power that each
       tile counted with.
     - top-level IR-drop run
     - passes: 1.17% with each tile at the 9.261 mW of its own run (top-route-4), 1.18% in top-route-3. top-route-2 had counted the tiles at nothing and read 1.41%, and 2.47% once they were counted (top-ir-1)
   * - S3
     - Lane counts left out padding and headers, about 380 bits a slice, so
       a drain set to the channel's rate let the real buffer overflow
       unseen in about 1.3 frames.
     - serious
     - Each lane's count is rounded up to whole words and the 128 header
       bits are added, for the slice size and for every estimate.
     - ``workload`` and ``saturate``: the fullness in every header against
       the model
     - passes on RTL
   * - S4
     - A short ``rst_n`` pulse could fall between two ring clock edges, so a
       ring that sampled the core reset raised no request and input hung.
       After a ring reset the core could not reload its old working
       configuration.
     - serious
     - The core reset sets a reload request level that holds until a
       configuration arrives, and the ring answers it with its normal
       request. The reload takes the ring registers as they stand,
       defaults included.
     - ``core_reset``: a one-cycle ``rst_n`` pulse, and a ring reset
       during a reload
     - passes on RTL
   * - S5
     - The scale of the first slice after a settings change was undefined,
       and a change from constant quality to constant bitrate used
       estimates that the gated estimators never made.
     - minor
     - The boundary is the scale decision. Settings taken before the
       decision for slice ``n + 1`` govern ``n + 1``, later ones ``n + 2``.
       The first constant-bitrate slice after constant quality uses the
       configured index.
     - ``quality`` and ``config``
     - passes on RTL

Release 1.1 review
------------------

The plan for release 1.1, the SRAM clock gates added as an ECO on release
1.0's routed top, had the same kind of review, from one reviewer. The
covers ran in top-eco-2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - E1
     - An ICGx1 into the SRAM's 25 fF clock pin adds about 65 ps at FF and
       139 ps at SS. The SRAMs were tapped above the leaves to clock them
       early against their 50 ps input hold, so each of the 204 padded
       SRAM input ends would miss hold by about 57 ps, and a write could be
       skipped while the count takes the word.
     - serious
     - Each gate's tap on the SRAM's release 1.0 clock path and its drive
       are chosen so that the SRAM's clock arrives as in release 1.0 at SS
       and FF.
     - run top-eco-2: each SRAM's arrival at SS and FF and the hold
       buffers on its inputs against release 1.0, and sign-off hold at FF
     - passes: SRAM clocks within 3.0 ps of release 1.0 at FF and 0.9 to 7.8 ps later at SS, hold buffers at SRAM inputs unchanged, sign-off hold +3.0 ps at FF
   * - E2
     - Repair after detailed routing left new hold buffers unrouted, and
       its plain detailed placement moved release 1.0 cells, which the
       frozen placement check fails.
     - serious
     - Release 1.0's cells are locked around each detailed placement and
       keep their sizes, and the ECO runs rounds of extraction, repair,
       placement of new cells and incremental routing until a round
       changes nothing. A net with two or more pins and no wire stops the
       script.
     - ``frozen`` and ``routing`` checks of ``rawenc_eco`` (run
       top-eco-2)
     - passes: no release 1.0 cell moved or resized, routing clean, two rounds
   * - E3
     - A check that fails every idle macro clock edge would fail the scan
       shift run, since ``test_mode`` opens every gate there.
     - minor
     - The SRAM models of release 1.1 check from the fourth clk edge after
       ``rst_n`` is first seen low and only while ``test_mode`` is 0.
     - ``make eco-check-bad`` (the check fails with the enable tied high
       and a cycle late), ``make eco-check-test-mode`` (armed, then
       ``test_mode`` at 1 with idle SRAMs), and the scan shift run on
       release 1.1's netlist
     - passes: both copies fail on the rule they break, and 200 idle edges
       under ``test_mode`` pass silently, which the models without the
       hold-off fail. The scan shift run holds ``rst_n`` high, so it never
       arms the check.
   * - E4
     - The ECO's power target stands in the unlocked configuration, where
       it could be raised unnoticed.
     - minor
     - Not taken. The specification's limits stay in their locked file,
       and the ECO's own target of 139 mW comes from the plan for release
       1.1.
     - ``goals`` check of ``rawenc_eco``
     - passes: 127.7 mW against 139 mW

Release 1.2 review
------------------

The plan for release 1.2, the 1.2 GHz grade of the same block at 833 ps,
had the same kind of review, from one reviewer. The covers ran in
triage-1g2, grade-1 and grade-2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - G1
     - The first limits gave the streams their share of the shorter
       period, 333 ps in and 291 ps out. The fabric read port and the
       write DMA keep their wires and clock-to-output in the same SoC
       slot, so a top passing at +5 ps against 333 ps would miss the
       355 ps that the SoC gives by 17 ps.
     - serious
     - The grade keeps 355 ps in and 310 ps out, in its locked limits and
       its constraints.
     - ports of ``rawenc_1g2`` against its locked limits, in its sign-off
       run
     - passes: input stream +83.4 ps and ``out_ready`` +72.8 ps at SS against 355 and 310 ps (grade-2)
   * - G2
     - The top is timed through the lane's Liberty model, which read at
       least 38 ps kinder than flat timing in release 1.0 (+62.6 against
       +24.3 ps). With half the period on each side, both levels could
       pass at 833 ps while flat timing failed by about 30 ps.
     - serious
     - The gap is measured path by path on release 1.1 and on the grade,
       the views are written one corner a session without the port
       driver, the lane's side of the boundary gives up what the model
       still overstates, and flat timing at 833 ps judges every top
       iteration.
     - triage-1g2 and grade-1 (the gap, pin by pin), ``make
       flat-timing-1g2`` after each top layout (grade-1, grade-2)
     - passes: flat timing at 833 ps, +24.8 ps setup and +9.5 ps hold (grade-2). The model read the paths into the tiles up to 11.1 ps kinder than flat on release 1.1 and 9.4 ps on the grade, within 1.9 ps on the tile inputs with the flow's extraction on both sides. The tile gives up 7 ps, and the 2.4 ps beyond it stay open
   * - G3
     - The first limits raised the top's cell ceiling to 52,000 for repair
       cells, which the sign-off command leaves out of the count anyway.
     - minor
     - The top keeps 34,000. Not taken: lowering the lane's 52,000.
     - ``size`` of ``rawenc_lane_1g2`` and ``rawenc_1g2``
     - passes: the top 26,127 counted cells (34,000 planned), the lane 25,880 (52,000 planned), in grade-2
   * - G4
     - A synthesis to 833 ps that gains its speed by larger cells adds
       area, so the tile would start at 59.2% in its frozen outline, or
       its die would grow to about 8,900 um2.
     - serious
     - The grade's lane is synthesized at release 1.0's cell area within
       1%, with its speed from SLVT twins of the same footprint, and the
       flow keeps the released die.
     - ``make check-floorplan-lane-1g2`` (58% start), the frozen outline
       and the die area goal of ``rawenc_lane_1g2``
     - passes: lane synthesis 4,413.7 um2 against 4,394.7 (+0.4%), start 58.2%, outline unchanged, die 8,742.4 of 8,743 um2 (grade-2)
   * - G5
     - The triage sorted release 1.0's top, which lacks the ten SRAM gates
       whose enable checks are timed at a clock pin tapped early in the
       tree.
     - minor
     - The triage sorts release 1.1's paths (``rawenc_eco``), with the
       gates' enable checks, and the released lane's.
     - triage-1g2
     - passes: 144 lane endpoints under 56 ps, in the DCT passes and quantizers, and none at release 1.1's top, where the SRAM gates' enables keep +237.4 ps (triage-1g2)
   * - G6
     - ``--release`` allows nothing open, so a miss of the grade that
       stayed pending would stop the release run.
     - minor
     - A miss that stays after three attempts is released from the best
       routed database without ``--release`` at the grade, and the README
       says that the grade is not signed off.
     - release-1.2
     - not needed: both grade configurations pass, so release-1.2 ran ``--release`` at all five configurations and all five passed

Revision B review
-----------------

The plan for revision B, the 1.125 GHz block laid out again at 889 ps
with its hold buffers cut at their cause and spare cells placed, had the
same kind of review, from one reviewer. The covers ran in revb-diagnosis,
revb-1 and revb-2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - H1
     - A spare scan flop with every input tied has no clock, never
       shifts, and every chain behind it reads a constant.
     - serious
     - Only D is tied. The flop is clocked from the ungated ``clk`` at
       the nearest leaf, takes ``scan_en``, and is stitched into its
       region's chain and reordered with it. The spare clock gate's
       clock pin is tied.
     - ``make scan-shift-lane-revb scan-shift-revb``, the spare table in
       ``doc/spare_cells.rst``
     - passes: 4 chains of 7,694 flops in the lane and 38 chains of
       71,637 flops at the top, the 224 spare flops among them (revb-2,
       revb-3)
   * - H2
     - A macro balanced with its input registers misses its 50 ps input
       hold and 8 ps uncertainty at some 860 inputs, about 2,000 hold
       buffers.
     - serious
     - Each SRAM gate is tapped so that the macro's clock leads its
       input registers by at least 58 ps at FF, the macros stay out of
       balancing and the enables are timed at the early pin at SS.
     - ``make sram-clocks-revb``, which fails below 58 ps, and
       ``sram-clocks-bad`` on release 1.1's routed top; sign-off hold at FF
     - passes: routed leads of 61.1 to 76.1 ps at FF, input hold +44.1
       to +68.3 ps at FF and no hold buffer on an SRAM input (673 in
       release 1.1); the check fails on release 1.1, whose leads go down
       to -26.0 ps (revb-3)
   * - H3
     - ``power_mw`` adds the specification's 6 and 3 mW a macro, which
       are IR figures, to the SRAM views' own power, and the notes would
       pass the double count to the SoC.
     - minor
     - The integration notes say how ``power_mw`` is formed and give
       the block's power with each SRAM counted once, as an estimate on
       typical-only views.
     - the revision B section of the RAW encoder integration notes, the
       power prediction of revb-diagnosis
     - passes: the notes say how ``power_mw`` is formed and give
       90.4 mW for revision B with each SRAM counted once, against
       91.7 mW for release 1.1 (revb-3)
   * - H4
     - A spare group with only tie nets would be pulled onto its tie
       cells by global placement and moved at every legalization.
     - minor
     - Each group and its tie cells are snapped to legal sites clear of
       the taps and set FIXED after the taps and before global
       placement.
     - ``make check-floorplan-lane-revb check-floorplan-top-revb``, and
       ``check-floorplan-spare-bad`` in CI
     - passes: 25 groups in each tile and 24 at the top held on their
       grid; the copy without group 12 fails with ``FAIL: spare groups:
       24 of 25, spare_g12 missing`` (revb-2, revb-3)
   * - H5
     - A blanket hold margin on top of the 8 ps uncertainty pads every
       path between about 11 and 19 ps of slack.
     - minor
     - The uncertainty is the margin. Repair adds only the measured
       flow-to-sign-off offset (0.6 ps in the lane, 2.8 ps at the top)
       and, in a tile, the level-to-flat offset, which revb-1 measured
       at nil on every tile endpoint, each figure beside its setting.
     - the hold buffer classes and sign-off and flat hold of revb-3
     - passes: 317 hold buffers in the lane (3,671 in release 1.1) and
       247 at the top (1,495); hold +0.7 ps (lane) and +2.3 ps (top) at
       sign-off, +1.1 ps flat (revb-3)
   * - H6
     - Revision B's configurations included the released levels'
       limits, so nothing under their own names was locked.
     - minor
     - ``rawenc_lane_revb.limits.toml`` and ``rawenc_revb.limits.toml``
       hold the released limits under their own names.
     - the lock group of both configurations
     - passes: lock 3 of 3 at both (revb-2, revb-3, and in CI)
   * - H7
     - The 38 ps between the top's slack through the lane's model and
       flat timing compared worst slacks of different path sets.
     - minor
     - The tile's side of the boundary gives up the gap measured on the
       same boundary paths in both timings on release 1.1 at 889 ps, 11.1
       ps on its inputs and 4.6 ps on its outputs, so that the delays
       outside the tile are 456 and 449 ps.
     - triage-1g2, revb-diagnosis, revb2-1
     - passes in revision B2: revision B's tile signs off against 456 and
       449 ps, its port paths at +92.7 and +265.4 ps in the open timer
       on sign-off's netlist and extraction; flat setup at 889 ps +14.9 ps
       (revb2-1). Revision B's own constraints
       gave 432 and 439 ps, which eased the tile's port paths by 24 and
       10 ps instead, so revision B's sign-off did not apply the margin.

Revision B1 review
------------------

The plan for revision B1, the slice number made from revision B's spare
cells by a change of metal alone, was reviewed in the same way. The covers
ran in revb1-bench and revb1-1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - J1
     - A frame is 34,560 slices, so the last slice of every frame carries
       15, and a core reset there makes the next slice 0, which is the
       counter's own wrap. The decoder would see neither the reset nor the
       lost slices.
     - serious
     - The number is 0 only for the first slice after a core reset, then 1
       to 15, and it wraps from 15 to 1.
     - the bench's ``slice_number`` run (a core reset in mid-traffic, two
       wraps from 15 to 1), and ``make revb1-bench-bad`` with a counter
       that wraps to 0
     - passes: every slice's field equals the model's, and the broken
       counter fails the run (revb1-bench)
   * - J2
     - The frozen checks compared the change with revision B as the same
       run rebuilt it, not with release 1.3's masks.
     - serious
     - Digests of release 1.3's placement and wiring, layer by layer, the
       tile's included, are committed (``eco/release_1.3.digests``, from
       release 1.3's own build). The build holds revision B to them before
       the change and revision B1's cells and upper layers after it, and
       stops on a mismatch.
     - ``make digests-revb`` and ``digests-revb1`` in the build of
       ``top-revb1`` at commit 23c89be (release 1.4); ``make digests-bad``
       with one cell moved by a site, an M5 wire and a via between M4 and
       M5 moved
     - passes: revision B matches on all 58 items, revision B1 changes the
       top's M1 to M4 and V1 to V3 only, and each bad copy fails (revb1-1,
       release-1.4). Revision B2 is laid out anew, so later builds no
       longer make revision B1.
   * - J3
     - Advancing at a slice's last read gave header word 1 the right
       number only while that read came after the word passed the back
       stage.
     - minor
     - The counter advances as header word 1 passes the back stage, and
       that word carries the value from before the advance.
     - the ``slice_number`` run on the smallest slices the coder makes (34
       words, four a lane, since a block takes at least 74 bits), and
       ``make revb1-bench-bad`` with the advance on header word 0
     - passes (revb1-bench); a slice of one word a lane cannot be made, so
       that case was not run
   * - J4
     - A fallback to upper layers would break the frozen layers from V4 up
       with its first net.
     - minor
     - No fallback. The change routes on M2 to M4, with M1 for pin access,
       and a net that cannot route so stops the build.
     - the ``frozen`` check of ``rawenc_revb1`` with layers V4 to M9, and
       ``make digests-revb1``, at commit 23c89be
     - passes: 16 frozen items, no cell added, removed, resized or moved,
       61 nets rerouted (revb1-1)
