views-sta-1: revision B's views in the sign-off timer, and the two timers
=========================================================================

Revision B's views have failed their read-back since run revb-3.
``make views-revb`` times the hand-off netlist and extraction in the open
timer and holds the result to the flow's final reports, which the layout
tool writes. At SS it read setup 4.5 ps above the flow. This run finds what
the two timers do differently on that path, gives each level's slack under
both timers, and adds a read-back that judges the Liberty views against
the routed levels in the sign-off timer alone (``make views-revb-sta``).
No layout and no view was built again. Every session read the files that
revb-3 left in ``build/``, and sign-off's extraction of its revb-3 runs.

The first read-back
-------------------

``make views-revb`` is unchanged and still fails::

   FAIL: timing: func setup at SS, views +68.6 ps, flow +64.1 ps, difference +4.5 ps
   ok: timing: func hold at FF, views +3.2 ps, flow +3.1 ps, difference +0.1 ps

Both timers take the same worst path, ``u_config_core.working[24]`` to
``u_rate.status_index[4]``, and its stages agree within 0.2 ps but one.
In the flow's final report and in the read-back it reads::

   1   39.7  628.1 v _33724_/Y (OA331x1_ASAP7_75t_SL)
       35.9  624.2 v _33724_/Y (OA331x1_ASAP7_75t_SL)

Inputs A1 and B1 of ``_33724_`` are on the same net, ``_17153_``, which
``_33722_`` drives. The platform's SLVT OA library at SS
(``asap7sc7p5t_OA_SLVT_SS_nldm_211120``) has seven timing groups from A1 to
Y. ``scripts/cell_arcs.py`` reads each of them at the path's input slew
(19.3 ps) and effective load (0.74 fF). The open timer's delay calculation
reports the same input slew and load:

====================================  ====================================  =========  =========
``when``                              ``sdf_cond``                          Fall, ps   Rise, ps
====================================  ====================================  =========  =========
!A2 !A3 B1 B2 B3 C1                   ~A2 & ~A3 & B1 & B2 & B3 & C1         33.64      21.41
!A2 !A3 B1 C1, B2 or B3 but not both  the same                              32.56      21.53
!A2 !A3 B1 !B2 !B3 C1                 ~A2 & ~A3 & B1 & ~B2 & ~B3 & C1       31.40      22.80
!A2 !A3 !B1 B2 B3 C1                  ~A2 & ~A3 & ~B1 & B2 & B3 & C1        34.16      22.92
!A2 !A3 !B1 B2 !B3 C1                 ~A2 & ~A3 & ~B1 & B2 & ~B3 & C1       32.93      24.44
!A2 !A3 !B1 !B2 B3 C1                 ~A2 & ~A3 & ~B1 & ~B2 & B3 & C1       34.16      25.86
none (the default group)              none                                  34.16      25.86
====================================  ====================================  =========  =========

The open timer takes the largest fall of the seven groups, 34.16 ps, and
the 5% late derate makes it 35.9 ps. The default group and two conditional
ones give that value within 0.01 ps. No reading of the Liberty is harsher.

The layout tool's 39.7 ps is 37.7 ps before the derate, 3.6 ps above every
group. It comes from no table. The layout tool times two inputs of a gate
that carry one net as switching together, and here A1 and B1 switch
together, a case that none of the groups describes, since each of them
holds the other inputs still. With those inputs timed one at a time
(``tools/joint_inputs_off.tcl``, run by ``timers-revb-layout``), the layout
tool reads the stage at 35.9 ps and the path at +68.5 ps, 0.1 ps from the
read-back. The layout tool's reading is therefore the harsher one, and it
lies outside the Liberty. Which reading is nearer the silicon was not
settled. The library has no table for A1 and B1 switching together, and
we ran no circuit simulation of the cell.

The figures in revb-3 (34.9 against 38.6 ps at 19.2 ps and 0.6 fF) were
taken on the first top build, whose worst path went through another
OA331x1. Synthesis often ties two inputs of a cell together: a one-off
count on the routed netlists, whose script is not kept, found 2,851 of the
top's 20,052 combinational cells and 2,236 of a tile's 20,643 with two
inputs on one net, most of them AO32x1, OA331x1 and OA332x1.

The same model makes the layout tool harsher for hold. On the tile's
``row_data`` inputs an AO32x1 has A2 and A3 on one net (``_40215_``, on
``net35``). Its early fall from A2 is 13.1 ps in the layout tool and
19.4 ps in the open timer, which takes the smallest of the cell's four
A2-to-Y groups.

Both timers' slack
------------------

Each routed level was timed under its own functional constraints, with
the port budgets counted from the mean clock arrival as at sign-off, in
both timers and on both extractions (``make timers-revb`` in
``mk/views_sta.mk`` and ``timers-revb-layout`` in ``tools/views_sta.mk``).
These sessions reproduce the flow's final reports (layout tool, flow's
extraction) and sign-off's figures (open timer, sign-off's extraction) to
0.1 ps.

==================  ===============  ===============  ===============  ===============
Level and check     Layout tool,     Layout tool,     Open timer,      Open timer,
                    flow's           sign-off's       flow's           sign-off's
                    extraction       extraction       extraction       extraction
==================  ===============  ===============  ===============  ===============
Lane, setup, SS     +14.9 ps         +18.8 ps         +15.1 ps         +19.5 ps
Lane, hold, FF      +1.1 ps          +0.7 ps          +1.1 ps          +0.7 ps
Top, setup, SS      +64.1 ps         +72.9 ps         +68.6 ps         +77.4 ps
Top, hold, FF       +3.1 ps          +2.3 ps          +3.2 ps          +2.3 ps
==================  ===============  ===============  ===============  ===============

With inputs that carry one net timed one at a time, the layout tool reads
setup at +14.9 and +19.5 ps in the lane and +68.5 and +77.3 ps at the top,
and the same hold. The extraction moves setup more than the timer does: in
the open timer, sign-off's extraction reads the top 8.8 ps and the lane
4.4 ps better.

The new read-back
-----------------

``make views-revb-sta`` runs the open timer twice at each corner. One
session reads the routed level: its netlist, the lane's views at the top,
and an extraction. The other reads the Liberty view alone, as one instance
in a top made from the hand-off netlist's ports, with the hand-off LEF.
Both read the constraints that the views were written from, the level's
functional SDC without the port driver. No tree is declared built, so the
port delays count from the clock's edge at the pin on both sides, and
every port sees zero input slew and 5 fF of load. Each port's worst slack
and each clock's shortest and longest insertion, without derates, are then
compared arc by arc.

The derates of the constraints apply in both sessions. The views'
clock-to-output arcs carry no OCV derate while their setup and hold checks
include it, so the view must be timed with the 5% cell derates like any
cell. A trial session without them, not kept, read the top's outputs 5%
kinder in the views, out_valid by 52 ps.

Against the layout tool's own timing of the same layout and extraction
(``views-revb-sta-layout``), every arc of both levels reads within 1.1 ps
at SS and 0.3 ps at FF. That is the error of the tables themselves, and
the read-back allows 1.5 ps. ``rst_n`` at the top is printed but not
judged. Its constraint is a ``set_max_delay -ignore_clock_latency``, which
no Liberty arc carries, and its view arc is the plain setup check (+826.2
against +1197.4 ps).

The views were compared with the routed levels on sign-off's extraction
and, to tell the extraction's share, on the flow's, from which they were
written. Kinder means that the views promise more slack than the routed
level:

===============================  =====  ========================  ========================  ==================
Comparison                       Arcs   Kinder by over 1.5 ps     Harsher by over 1.5 ps    ``clk`` insertion
===============================  =====  ========================  ========================  ==================
Top, setup, SS, sign-off's       124    12, up to +14.3 ps        75, up to -14.4 ps        -5.3 to -6.4 ps
Top, setup, SS, flow's           124    2, up to +5.5 ps          none                      within 0.1 ps
Top, hold, FF, sign-off's        200    78, up to +11.1 ps        111, up to -13.0 ps       -5.3 to -7.3 ps
Top, hold, FF, flow's            200    none                      2, up to -2.5 ps          within 0.1 ps
Lane, setup, SS, sign-off's      358    3, up to +1.8 ps          118, up to -5.4 ps        -0.2 to -0.3 ps
Lane, setup, SS, flow's          358    none                      none                      within 0.1 ps
Lane, hold, FF, sign-off's       358    1, +1.6 ps                81, up to -6.9 ps         -0.2 to -0.5 ps
Lane, hold, FF, flow's           358    none                      81, up to -6.7 ps         within 0.1 ps
===============================  =====  ========================  ========================  ==================

Some lines of the run::

   FAIL: top-SS-signoff setup: 12 of 124 arcs kinder in the views by more than 1.5 ps, out_valid +14.3, in_ready +9.3, ring_shift +6.6, out_data[26] +5.0
   FAIL: top-FF-signoff hold: 78 of 200 arcs kinder in the views by more than 1.5 ps, scan_in[36] +11.1, scan_in[31] +10.7, scan_in[12] +10.5, scan_in[28] +10.5
   FAIL: top-SS-signoff insertion clk rise shortest: routed 241.5 ps, views 236.0 ps, difference -5.6 ps
   FAIL: top-SS-flow setup: 2 of 124 arcs kinder in the views by more than 1.5 ps, in_ready +5.5, out_valid +4.3
   ok: lane-SS-flow setup: 358 arcs within 1.5 ps (largest 0.39 ps)

Most of the difference is the extraction. Sign-off's extraction gives its
vias their own resistance, and it reads the top's ``clk`` tree 5 to 7 ps
slower and moves port paths by up to 15 ps either way. The views, written
on the flow's extraction, do not see that. On the flow's extraction the
views differ from the open timer where the two timers do:

* ``in_ready`` and ``out_valid``, setup, +5.5 and +4.3 ps kinder. Their
  worst paths leave the reset synchronizer through OAI21x1 ``_28725_``.
  The open timer carries into its output the slowest slew of any of its
  inputs, 59.1 ps, and the layout tool only that of the path's own arc,
  16.5 ps, so the next buffer reads 46.2 ps against 37.2 ps. Inputs on one
  net play no part here: with them timed one at a time the layout tool
  reads the same.
* ``ring_capture`` and ``ring_rst_n``, hold, 2.5 and 2.1 ps harsher.
* 81 of the tile's ``row_data`` inputs, hold, up to 6.7 ps harsher, from
  the AO32x1 stages with two inputs on one net described above.

The stage figures of ``_28725_`` and ``_40215_``, and the reading with
inputs timed one at a time for these two ports, come from one-off report
sessions on the flow's extraction, which are not kept.

``make views-revb-sta-bad`` made a copy of the top's SS view whose
``in_valid`` setup check asks 50 ps less (``scripts/break_liberty_arc.py``).
The read-back named it first among the kinder arcs, at +43.6 ps against
-6.4 ps for the view that was handed off::

   FAIL: top-SS-signoff setup: 13 of 124 arcs kinder in the views by more than 1.5 ps, in_valid +43.6, out_valid +14.3, in_ready +9.3, ring_shift +6.6
   in_valid moved by +50.00 ps

Before and after
----------------

=====================  ======================================  ==============================  ==========
Read-back              Reference                               Result on revision B            Verdict
=====================  ======================================  ==============================  ==========
``views-revb``         flow's final reports, layout tool,      top setup +68.6 against +64.1,  fails
                       flow's extraction                       hold +3.2 against +3.1 ps
``views-revb-sta``     routed levels in the open timer, on     top kinder by up to 14.3 ps in  fails
                       sign-off's and on the flow's            setup and 11.1 ps in hold, the
                       extraction                              lane by up to 1.8 ps
=====================  ======================================  ==============================  ==========

What failed or went unchecked
-----------------------------

* ``make views-revb`` fails as before and stands in ``signoff/pending``
  under ``views-revb``. ``make views-revb-sta`` fails in seven of its
  eight comparisons, and only the lane's setup on the flow's extraction
  passes. Nothing was changed to mend either: the views would have to be
  written from sign-off's extraction, and the timer difference stays in
  any view that the layout tool writes. Neither was tried.
* Only the functional mode was compared, at SS for setup and FF for hold.
  TT and the shift mode were not read back.
* Every port was compared at zero input slew and, at the outputs, 5 fF
  of load. The other points of the views' tables were not checked.
* Ports without an arc on either side (the unused ``in_data`` bits,
  ``test_mode``, ``scan_en``, and scan setup in this mode) were not
  compared, and ``rst_n`` at the top was not judged.
* The routed sessions read the platform's LVT and SLVT libraries, where
  sign-off also loads RVT and its own copies of the sequential libraries.
  The slack sessions still reproduce sign-off's four figures to 0.1 ps.
* Which timer's reading of cells with two inputs on one net is right was
  not settled, and no circuit simulation was run.
