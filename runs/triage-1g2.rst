triage-1g2: setup slack of release 1.1 against an 833 ps clock
==============================================================

The 1.2 GHz grade keeps release 1.1's RTL and runs ``clk`` at 833 ps, so
every path that loses the whole 56 ps of the period cut fails if it had
less than 56 ps of setup slack at 889 ps. Before any layout of the grade
those paths were sorted by unit and cause from the last sign-off runs, the
released lane's (lane-route-3) and release 1.1's top (top-eco-2), both in
``func`` at SS. The tile boundary paths of release 1.1 were also timed
through the lane's Liberty model and against the same paths timed flat.

``make triage`` reads each run's endpoint slacks (``scripts/slack_triage.py``)
and times the worst path of every class and unit again on the run's own
netlist and sign-off extraction (``layout/final.v`` and
``parasitics/SS.spef``, with ``scripts/triage_paths.tcl``, in the layout
tool's timer). These sessions give +29.3 ps and +62.6 ps as the worst
slacks, within 0.3 ps of the sign-off's +29.6 ps and +62.7 ps. The
figures here come from the sign-off runs of the lane and of
``rawenc_eco`` in run release-1.2, whose databases are byte for byte
those of lane-route-3 and top-eco-2, read again with ``make triage``,
``make gap`` and ``make gap-flow`` on 22 December 2026. The
projected slack at 833 ps takes 56 ps off paths inside ``clk`` and off the
stream ports, whose external delays stay. The tile's own ports lose
28.5 ps if each side of the boundary keeps half the period, and paths on
``ring_clk`` lose nothing.

Endpoints under 56 ps
---------------------

The lane has 144 such endpoints, all register to register, and all fail
at 833 ps (from -26.4 to -0.1 ps, median -12.6 ps). Release 1.1's top has
none. Its worst endpoint is +62.7 ps, so +6.7 ps at 833 ps.

============================  =========  ========  ==========  ==========
Class                         Endpoints  Under 56  Worst, ps   At 833, ps
============================  =========  ========  ==========  ==========
Lane, register to register    15,136     144       +29.6       -26.4
Lane, input port              202        0         +76.9       +48.9
Lane, clock-gate enable       43         0         +252.8      +196.8
Lane, output port             156        0         +262.6      +234.6
Top, register to register     14,572     0         +62.7       +6.7
Top, input port               111        0         +90.1       +34.1
Top, tile input               1,584      0         +102.6      +46.6
Top, clock-gate enable        57         0         +147.5      +91.5
Top, tile output              2,492      0         +192.2      +136.2
Top, output port              67         0         +210.2      +154.2
Top, SRAM pin                 1,321      0         +212.7      +156.7
Top, SRAM clock-gate enable   10         0         +237.4      +181.4
Top, ring crossing            489        0         +687.7      +631.7
Top, ring clock               1,957      0         +4,069.3    +4,069.3
============================  =========  ========  ==========  ==========

The lane's 144 endpoints fall in nine units. The DCT passes hold 102 of
them (78 in the odd part products ``odd*`` and 24 in the even part), and
the quantizers of the coder and the six estimators hold the other 42.

==============================  =========  ==========
Lane unit                       Endpoints  Worst, ps
==============================  =========  ==========
``u_colpass``                   56         +29.6
``u_rowpass``                   46         +32.2
``g_estimator[2]``              9          +43.0
``u_coder``                     9          +41.3
``g_estimator[1]``              8          +39.7
``g_estimator[4]``              8          +33.0
``g_estimator[3]``              3          +41.2
``g_estimator[5]``              3          +45.9
``g_estimator[0]``              2          +44.8
==============================  =========  ==========

At the top, 49 endpoints are within 100 ps (28 in ``u_rate``, 12 in
``u_recon`` and 9 in ``u_merger``), which is the top's list to watch at
833 ps.

Worst paths
-----------

Every failing path in the lane is made of cells. Wires add 2 to 14 ps to
paths of about 800 ps, because the tile is small. The DCT path below has
21 stages, and a ripple of seven LVT full adders takes 352 ps of it. The
capture clock arrives 8 ps before the launch clock once the reconvergence
credit is counted::

   u_colpass.u_dct.o0[1]$_SDFF_PP0_/QN   SDFHx1_ASAP7_75t_L   clock to output  75.0   332.7
   _33287_/SN                            FAx1_ASAP7_75t_L     cell             77.1   578.5
   _33288_/CON                           FAx1_ASAP7_75t_L     cell             57.4   636.1
   ...                                   (five more FAx1_ASAP7_75t_L, 34 to 52 ps each)
   _33410_/CON                           FAx1_ASAP7_75t_L     cell             34.2   854.1
   u_colpass.u_dct.odd1_a[17]$_SDFF_PP0_/D                                     1059.0
   slack +29.3 ps, 21 logic stages, cell delay 797.4 ps, wire delay 3.9 ps, 14 LVT, 7 SLVT

The quantizers carry the same adder ripples behind a fan-out. The weight
register of ``u_zigzag`` feeds the step of the coder and all six
estimators, and one inverter on that net takes 55 ps into a 94 ps slew::

   u_zigzag.read_weight[3]$_SDFF_PP0_/QN  SDFHx1_ASAP7_75t_L   clock to output  65.2   325.1
   _29069_/Y                              INVx1_ASAP7_75t_SL   cell             54.8   493.7  slew 93.6, 11.2 fF
   _30100_/Y                              AO222x2_ASAP7_75t_L  cell             67.7   563.1
   u_coder.u_quant.step[12]$_SDFF_PP0_/D                                        1052.0
   slack +41.2 ps, 23 logic stages, 10 LVT, 13 SLVT

In the quantizers the capture clock is 5 to 23 ps early. The worst of
them have registers that share little of the tile's tree (reconvergence
credit down to 13.6 ps, against 28 ps in the DCT). Estimators 0 and 5 are
already SLVT on 24 of 28 and 23 of 25 stages.

At the top the thinnest path is the fullness count of ``u_rate``
(``quad_words`` to ``net[16]``, +62.7 ps). Its 16 stages are all LVT and
run through ten full adders, one of whose sum outputs takes 124 ps into a
129 ps slew. The capture clock is 13.4 ps early. The SRAM clock gates'
enables are captured 221 ps before their launch, at the early tap, and
still keep +237.4 ps.

Causes and planned fixes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Class
     - At 833
     - Cause
     - Planned fix
   * - Lane DCT products (``u_colpass``, ``u_rowpass``)
     - 102 fail
     - Cell delay. 21 to 25 stages with LVT full-adder ripples, capture 6 to
       8 ps early.
     - SLVT on the adder ripples and the XORs ahead of them in synthesis
       (same footprint, the lane uses 14.4% of its 32%), adder structure at
       equal area, sizing after placement.
   * - Lane quantizers (coder and estimators)
     - 42 fail
     - Cell delay with fan-out. The weight register drives seven
       quantizers, and the capture is 5 to 23 ps early.
     - SLVT on the remaining LVT stages, buffering and sizing of the weight
       net after placement, timing-driven placement weights on ``u_zigzag``
       and the quantizers, and useful skew at the estimators' capture
       registers where the next stage has room.
   * - Top register to register (``u_rate``)
     - +6.7 (-1.1 on the flow's extraction)
     - Cell delay. An LVT adder ripple with one weak sum output, capture
       13 ps early.
     - SLVT on ``u_rate`` in synthesis (the top uses 0.5%), sizing after
       placement, and useful skew at ``net`` if the accumulator after it
       has room.
   * - Top input port (``out_ready``)
     - +34.1
     - Port budget. 310 ps outside the block, 13 stages inside.
     - None needed. The budget is the requirement's and stays.
   * - Top tile inputs
     - +46.6
     - Tile budget and the model's setup arc (99 ps on ``row_valid``).
     - None at the top. The lane's input budget is tightened (see below).
   * - Clock-gate and SRAM gate enables
     - +91.5 and +181.4
     - Clock skew at the early tap.
     - None needed.
   * - Ports, SRAM pins, tile outputs, ring
     - +136.2 or more
     - None failing.
     - None.

The lane must also meet its own clock inside its outline. Its cell area is
held at release 1.0's within about 1%, so the speed comes from Vt and
adder structure in synthesis, and sizing waits for placement. The 144
endpoints need between 0.1 and 26.4 ps. On the paths read here an SLVT
full adder's carry takes 29 ps on average against 38 ps for an LVT one
(22 and 55 arcs), so a ripple of seven gives back about 58 ps.

Model against flat
------------------

``make gap`` times release 1.1's top through the lane's SS model, as the
sign-off does, and writes the worst path into each of the 1,584 tile
inputs and out of each of the 1,216 tile outputs that have one. The model
session gives the sign-off's slack on every tile input within 0.35 ps. A
second session times each of these 2,800 paths flat, from the same top
register through the same tile pin, or from the tile registers behind the
pin to the same top endpoint, with the lane's netlist and extraction in
each tile (``scripts/boundary_gap.tcl``). Both sessions read sign-off's
extraction (the runs' ``parasitics/SS.spef``). ``make gap-flow`` repeats
them on the flow's extraction (``6_final.spef``), which the flat timing
check reads. The gap below is the slack through the model less the flat
slack, so a positive gap is a model kinder than flat.

==========  ============  ======  ===========  ===========  ===========  ==============
Extraction  Tile pins     Paths   Worst        Worst flat   Gap, median  Gap, range
                                  through
                                  the model
==========  ============  ======  ===========  ===========  ===========  ==============
Sign-off    inputs        1,584   +102.7       +104.4       +1.0         -14.3 to +11.1
Sign-off    outputs       1,216   +191.7       +194.5       -3.1         -5.4 to +4.6
Flow        inputs        1,584   +105.6       +104.3       +1.5         -1.0 to +1.9
Flow        outputs       1,216   +183.4       +185.8       -2.0         -3.8 to +6.4
==========  ============  ======  ===========  ===========  ===========  ==============

On sign-off's extraction 1,156 of the tile inputs are within 2 ps, 14 are
5 to 11.1 ps kinder through the model and 48 are more than 5 ps harsher.
The worst boundary paths flat on sign-off's extraction are these (ps):

===  ====================================  ===============================  ======  ======  =====
Dir  Tile pin                              Top register                     Model   Flat    Gap
===  ====================================  ===============================  ======  ======  =====
in   ``lane[3]`` ``row_valid``             ``u_row_bus.stage[3].valid[3]``  +102.7  +104.4  -1.7
in   ``lane[3]`` ``scale_valid``           ``u_rate.scale_valid``           +111.9  +110.8  +1.1
in   ``lane[3]`` ``scale_candidates[57]``  ``u_rate.scale_candidates[57]``  +110.0  +111.9  -1.9
in   ``lane[7]`` ``scale_valid``           ``u_rate.scale_valid``           +116.7  +115.7  +1.0
in   ``lane[7]`` ``scale_candidates[57]``  ``u_rate.scale_candidates[57]``  +114.4  +116.2  -1.8
in   ``lane[3]`` ``scale_candidates[40]``  ``u_rate.scale_candidates[40]``  +115.0  +119.4  -4.4
in   ``lane[3]`` ``scale_candidates[42]``  ``u_rate.scale_candidates[42]``  +126.6  +124.4  +2.2
in   ``lane[3]`` ``scale_candidates[12]``  ``u_rate.scale_candidates[12]``  +138.3  +127.3  +11.0
in   ``lane[7]`` ``scale_candidates[40]``  ``u_rate.scale_candidates[40]``  +124.0  +128.3  -4.3
in   ``lane[7]`` ``scale_candidates[42]``  ``u_rate.scale_candidates[42]``  +131.8  +129.8  +2.0
in   ``lane[3]`` ``scale_value[0]``        ``u_rate.scale_value[0]``        +127.9  +130.2  -2.3
in   ``lane[7]`` ``scale_candidates[12]``  ``u_rate.scale_candidates[12]``  +142.4  +131.6  +10.8
in   ``lane[7]`` ``scale_value[0]``        ``u_rate.scale_value[0]``        +133.7  +135.9  -2.2
in   ``lane[3]`` ``scale_candidates[21]``  ``u_rate.scale_candidates[21]``  +138.5  +142.0  -3.5
in   ``lane[3]`` ``scale_candidates[63]``  ``u_rate.scale_candidates[63]``  +148.4  +145.0  +3.4
in   ``lane[3]`` ``scale_candidates[11]``  ``u_rate.scale_candidates[11]``  +140.0  +145.9  -5.9
in   ``lane[7]`` ``scale_candidates[21]``  ``u_rate.scale_candidates[21]``  +142.7  +146.2  -3.5
in   ``lane[3]`` ``scale_candidates[47]``  ``u_rate.scale_candidates[47]``  +144.4  +147.0  -2.6
in   ``lane[3]`` ``scale_candidates[70]``  ``u_rate.scale_candidates[70]``  +148.1  +149.4  -1.3
in   ``lane[7]`` ``scale_candidates[63]``  ``u_rate.scale_candidates[63]``  +153.0  +149.8  +3.2
===  ====================================  ===============================  ======  ======  =====

Release 1.0 read +62.6 ps at the top and +24.3 ps flat, but these 38 ps
are not a model error. They compare the top's worst path through the
model (in ``u_rate``) with flat timing's worst, a different path inside
every tile
(``u_colpass.u_dct.o0[1]`` to ``odd1_a[17]``). Flat timing gives that
path +24.3 ps on the flow's extraction, as the lane's own flow report
does, and +29.6 ps on sign-off's extraction, as the lane's sign-off does.
The top's clock arrival at the tile changes nothing there, since launch
and capture share it. The top's sign-off sees this path only as the
minimum period of the tile's clock pin, 864.7 ps in the model (+24.3 ps
in its min-period report). At 833 ps the path loses the whole 56 ps, not
half of it, so the lane's own sign-off fails it (-26.4 ps) before flat
timing can, and the two levels cannot both pass while flat timing fails
on it.

On the boundary paths the model is right to within its extraction. With
the flow's extraction on both sides, the one that the model was written
from, every tile input agrees within 1.9 ps and every tile output within
3.8 ps but two (``row_room`` of ``lane[6]`` and ``lane[7]``, 6.4 and
4.0 ps kinder, with more than +500 ps of slack). Each gap is split into
terms. The model's clock pin is clocked 4 to 5 ps before the tile's
first clock buffer, which is the wire inside the tile. The rest moves
between the top's side and the tile's side of the pin, where the model's
lumped pin capacitance meets the tile's input wire (-3.1 to +12.2 ps on
the top's side of the tile inputs), and cancels within the 2 ps. The setup arcs include the
tile's clock insertion, which is 189 to 203 ps early on these paths, and
the clock-to-output arcs include it late (217 to 223 ps).

On sign-off's extraction the gap spreads to -14.3 to +11.1 ps, because
the model still carries the tile as the flow extracted it. The top's
sign-off pairs the model's pin capacitances and arcs with sign-off's
extraction of the top, while flat timing reads sign-off's extraction on
both sides. On ``scale_candidates[35]``, for example, the model's pin is
4.5 fF while sign-off's extraction gives the tile's input net 3.2 fF and
its buffer. The largest kinder gaps (+8.1 to +11.1 ps) are all on
``scale_candidates[12]`` and ``scale_candidates[1]``.

Two known causes of model error are absent from release 1.1's views.
The lane model is written without ``set_driving_cell``
(``flow/scripts/block_views.tcl``), so its arcs are indexed by the slew at
the clock pin, which the top's tree sets at 23 to 29 ps. The SS model read
only the SS libraries, and the FF model only the FF ones. The top's tree
clocks the tile pins at 200 to 236 ps (early to late) and the top's
registers at 425 to 457 ps, about one tile insertion (the model's clock
tree arcs, 198 to 298 ps) later, as the arcs expect. The flow's
extraction reads harsher than sign-off's on setup, by 5.3 ps on the
lane's worst path and 7.8 ps on the top's (+54.9 ps against +62.7 ps on
``u_rate.net[16]``), so the flow's own repair will see the top's worst
path at -1.1 ps at 833 ps.

For the grade, the lane's views are written as now, at 833 ps from the
grade's lane constraints without ``set_driving_cell`` and one corner a
session, but from an extraction of the tile that matches the one the
top's sign-off uses, since that mismatch is all that is left of the gap.
Until the two agree within a few ps, the lane's input budget is tightened
by the measured 11 ps, so that a tile input gets 405.5 ps inside the tile.
The outputs need nothing, since the model is at most 4.6 ps kinder there
and every output path keeps more than +190 ps. The tile inputs keep
+48 ps flat at 833 ps. A tighter lane budget leaves the top the room that
the model may overstate, but it does not bound the top's side, so flat
timing at 833 ps still judges every top iteration.

The grade did not take the 11 ps. Its first build (grade-1) measured the
gap on its own views at 6.7 ps, and the tile's side of the boundary was
given 7 ps less. The second build (grade-2) measured 9.4 ps, so 2.4 ps of
the gap stay beyond the tightening, again on the scale broadcast into a
tile; grade-2 records that as open. The views are still written from
the flow's extraction of the tile.

Not run or open
---------------

The grade's power is not part of this record. Only setup in ``func`` at
SS was triaged, and hold at FF, the ``shift`` mode and the TT model were
not looked at. The gap terms are read from the timer's path report, which
gives four significant figures, so each term is good to about 1 ps past
1 ns, while the slacks and gaps are good to 0.01 ps. The triage's timer sessions
read the runs' netlists and the platform's libraries, while the sign-off
reads its databases and its own copies of the sequential libraries. They
read the worst slacks 0.3 ps and 0.1 ps below the sign-off's, and the
model session every tile input within 0.35 ps of it. The flat session on
the flow's extraction gives +24.3 ps worst, as ``make flat-timing-eco``
does. How the timer joins the top's and the tile's extraction at a tile
pin was not checked against one extraction of the whole die, so the flat
figures rest on that join, as those of the flat timing check do.
