revb2-1: revision B2, the ring's reset mended and the tile budgets restored
===========================================================================

Revision B2 is revision B1's RTL with the register ring's reset mended,
its top laid out anew with revision B's flow on revision B's tiles
(``make top-revb2``), and revision B's routed tile signed off again
against the tile budgets of the specification. Both levels give SIGNOFF
PASS: ``rawenc_lane_revb2`` with 28 checks and ``rawenc_revb2`` with
all 30 checks that apply, against the locked limits and their goals.

The faults
----------

Two captures of the bench's new ``ring_reset`` steps fail on revision B1's
RTL (``make ring-bench-bad``, at 889 ps; the grade's bench stops on the
same lines at 833 ps):

.. code-block:: text

   BENCH FAIL ring_reset at cycle 40841 (36308.217 ns): ring_reset_status (line 56), capture in ring
     cycle 1 after the ring reset: fullness 000000 index 0 framing 0 pending 0 refused 0, expected 000280 0 1 0 0
   BENCH FAIL ring_reset at cycle 51764 (46018.217 ns): ring_reset_defaults (line 79), capture in ring
     cycle 1 after the ring reset: mode 1 index 3 drain 1234 TL 65536 TH 262144, scale table the default,
     expected the defaults
   BENCH FAIL ring_reset at cycle 60976 (54208.217 ns): ring_reset_defaults (line 93), capture in ring
     cycle 1 after the ring reset: mode 0 index 8 drain 8000 TL 2048 TH 4352, scale table the default,
     expected the defaults

The first is a ring reset after a framing error, captured in the first
ring cycle after it. ``config_ring`` cleared
its copy of the status on ``ring_rst_n`` and refilled it only from the
core's next copy, so a capture before that read zeros that belong to no
decision. The second and third are ring resets that meet a busy
configuration handshake, three ring cycles after an accepted update and
six after a core reset, during the reload. The ring rightly holds its
registers for the core then and sets ``defaults_due``, but a capture
loaded the held registers. The second and third lines come from shortened
copies of the case, without the steps that stop the run earlier.

The mend (``eco/ring_reset.patch``) clears the status only while the
core's registered reset (``lane_rst_n``), passed through a two-flop
synchronizer, is seen on ``ring_clk``. A ring reset leaves it, and it is
still known from power-on, before the core's first copy. A capture loads
bits 32 to 485 from the defaults while ``defaults_due`` is set, and the
ring registers still do not change while the handshake is busy. The
crossing is listed in ``signoff/rawenc.ring.toml`` and passes the
``crossings`` check.

The tests
---------

With ``--ring-reset-captures`` the case generator writes the ``ring_reset``
run afresh with three more parts, on both revision B2 and the grade's
second top:

* after a framing error, 24 ring resets, each followed by a capture in
  ring cycle 1, 2, 3 or 4 after ``ring_rst_n`` rises, each cycle at six
  phases of the core's status loop (0 to 5 idle ring cycles before the
  reset), all checked against F 0x280, index 0 and the framing error;
* an accepted update (mode 1, index 3, D 1234), a ring reset three ring
  cycles after it, and a capture in the first ring cycle, checked against
  the defaults;
* a core reset, a ring reset on the sixth ring edge after it ends, during
  the reload, and a capture in the first ring cycle, checked against the
  defaults.

The rest of the run is checked word for word against the model, which
takes the core's configuration after the last two parts as the one from
before the ring reset. ``make ring-bench`` passes every run of both lines,
26 of 26 capture steps in each ``ring_reset`` run, and ``make
ring-bench-four-state`` passes the ``ring_reset`` run of both lines in the
four-state simulator.

A capture reads the cleared status only while the core's next copy has
not arrived. On revision B1's RTL, with one capture after the framing
error at 0 to 11 idle ring cycles, a ring cycle 2 capture failed at 1 to 3
and 7 to 9 idle cycles and a ring cycle 3 capture at 1, 2, 7 and 8, so
the core copies the status about every six ring cycles. The case first
took four phases for each ring cycle, and then the ring cycle 3 captures
never failed on the unmended RTL; it now takes six. Shortened copies of
the case show each failing there: without the ring cycle 1 captures the
run stops at a ring cycle 2 capture, and without those as well at a ring
cycle 3 capture, on both lines (``make ring-bench-bad``):

.. code-block:: text

   BENCH FAIL ring_reset at cycle 41021 (36468.217 ns): ring_reset_status (line 61), capture in ring
     cycle 2 after the ring reset: fullness 000000 index 0 framing 0 pending 0 refused 0, expected 000280 0 1 0 0
   BENCH FAIL ring_reset at cycle 42888 (38128.217 ns): ring_reset_status (line 74), capture in ring
     cycle 3 after the ring reset: fullness 000000 index 0 framing 0 pending 0 refused 0, expected 000280 0 1 0 0

A ring cycle 4 capture comes after the next copy at every phase, so those
captures pass on the unmended RTL too, as the fault allows.

The four-state reset check reads the status in the first ring cycle after
power-on (``RING_STATUS_KEPT``) and passes on both new RTLs. On a copy of
revision B2's RTL whose status is never cleared, it stops there on an
unknown ``ring_so`` (``make reset-xcheck-ring-bad``).

The tile budgets
----------------

Revision B's tile constraints set the maximum input delay to 432 ps and
the maximum output delay to 439 ps, meaning to take the model-to-flat gap
of run triage-1g2 (11.1 ps in, 4.6 ps out) off the tile's half period.
The delay outside the tile has to grow for that, so those figures gave the
tile's port paths 12 and 5 ps more than half the period. Revision B2's
lane constraints (``constraints/rawenc_lane_revb2_func.sdc``) set 456 and
449 ps.

Laying the tile out again was not needed. Revision B's routed tile meets
the restored budgets with room:

==============================  ==================  ==================
Worst port path at SS           Inputs              Outputs
==============================  ==================  ==================
Flow's extraction, laypnr       +87.0 ps            +229.5 ps
Sign-off's netlist and SS       +92.7 ps            +265.4 ps
extraction, open timer
==============================  ==================  ==================

Both worst paths are ``row_valid`` into ``row_data_q`` and ``word_data[39]``
out. The tile keeps revision B's layout because a flow run with the
restored constraints lays it out differently from global placement on (a
trial build failed the digests of release 1.3 on 30 of 58 items, the
tile's placement and wiring among them), so revision B would no longer
rebuild as released.

``rawenc_lane_revb2`` gives SIGNOFF PASS with revision B's figures: setup
+19.548 ps, hold +0.715 ps, 9.0711 mW, 5,255.4 um2 of cells. Its first run
failed only ``frozen``, whose start, the released tile's DEF, had not been
built on this machine; the second ran after it was.

The top
-------

Revision B2's top is synthesized from the patched RTL (26,021 cells by the
sign-off count, where revision B1's synthesis gave 26,601) and laid out with revision B's flow
and settings, spare groups included. Nothing in the flow was changed.

=====================================  ==============  ==============
Figure                                 Revision B      Revision B2
=====================================  ==============  ==============
Flow, setup SS / hold FF, extracted    +64.1 / +3.1    +80.9 / +3.1 ps
Placed standard cells                  30,348          31,364
Hold buffers                           247             320
Spare cells                            384             384
Flat setup / hold at 889 ps            +14.9 / +1.1    +14.9 / +1.1 ps
Fullness loop / packer loop, flat      +77.6 / +257.4  +112.0 / +257.4 ps
Sign-off setup SS / hold FF            +77.4 / +2.3    +81.4 / +2.4 ps
Power, workload, TT                    126.36 mW       126.32 mW
Cell area                              5,574.8 um2     5,627.2 um2
=====================================  ==============  ==============

Flat timing's worst setup path lies inside a tile, as in revision B, so
it is the same +14.9 ps. The own checks pass: SLVT on 4.67% of the cells,
scan shift through 38 chains and 71,643 flops (the longest 1,924), the
four-state reset check, the floorplan with its 24 spare groups, and every
SRAM's routed clock 61.0 to 74.0 ps ahead of the registers that drive its
inputs at FF, over the 58 ps needed.

A first run of ``rawenc_revb2`` with the case of four phases (18 captures)
passed every check with the same figures. The run below has the case of
six phases. The verdict lines of both levels:

.. code-block:: text

   SIGNOFF PASS rawenc_lane_revb2: 28 passed; not applicable: macros, antenna, rebuilt, levels,
   faults, record
   SIGNOFF PASS rawenc_revb2: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: bench_slice_cycles=297 bench_header_latency_cycles=408 synth_cells=26021
   die_area_um2=1.0485e+05 cell_area_um2=5627.2 power_mw=126.32 setup_slack_ns=0.081403
   hold_slack_ns=0.00189

The top's hold is +2.4 ps at FF and +1.9 ps at TT, the figure above. IR
drop is 0.70% on VDD and 0.71% on VSS, and the goals hold: 5,627.2 um2 of
cells under 5,650 and 126.32 mW under 127.3. The mutant group kills 90% of
the 30 mutants and 85% of the 20 control ones, and its survivors are
revision B1's six (top 3, 5, 8, 92, 104 and 109). The ``record`` rows of
both configurations were written by these runs.

The views
---------

``make views-revb2`` writes the views and reads them back. Hold at FF
reads +3.1 ps as in the flow, and setup at SS +82.7 ps against the flow's
+80.9 ps, 0.8 ps past the read-back's 1 ps tolerance, so the target fails.
The flow's worst path runs from ``u_rate.fullness[2]`` to
``u_rate.status_index[3]`` through OA331x1 ``_33700_``, whose inputs A1
and B1 carry one net. The layout tool times them as switching together
(39.5 ps), and the open timer, which writes and reads the views, one at a
time. With ``set_joint_inputs 0`` the layout tool's own report on the same
database reads +82.7 ps, the views' figure. This is revision B's open item
(run views-sta-1) on the same logic, and ``signoff/pending`` lists it.
Because the top was laid out again, every port arc moved against revision
B's views; the integration notes give the ranges.

Not run
-------

No release run was made from a clean clone. The views were not timed
against sign-off's extraction in the open timer, as ``make
views-revb-sta`` does for revision B. The scale round trip was not run on
revision B2's RTL, whose header words carry slice numbers that the
probe's expected words lack; the grade's second top runs it on the same
ring and rate loop (run 1g2b-1).
