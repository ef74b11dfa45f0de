mutants-1: the surviving mutants of both levels
===============================================

Sign-off's mutant group leaves four survivors in the lane's draw of 30 and
six at the top (three of 30 and three of 20 control mutants). We ran the
group again on both configurations to get the exact changes::

   signoff run signoff/rawenc_lane.toml --only mutants -j 4 --out build/signoff/h2_lane
   PASS  mutants      2 of 2 items passed, 343 s
         all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

   signoff run signoff/rawenc.toml --only mutants -j 4 --out build/signoff/h2_top
   PASS  mutants      2 of 2 items passed, 1153 s
         all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
         control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The survivors are the ones of lane-route-1 and top-route-3. Each change
was read from the command's mutated netlist, where a mutant is a select
input of one net, and is written as a patch of the RTL in
``tests/mutants/``. Make applies a patch to a copy of ``rtl/`` in
``build/mutants/NAME/rtl``. A mutant that sits in one instance (one
estimator, one coefficient entry) is patched into that instance alone,
through a parameter or a generate index, so that every other instance stays
as written.

==========  ===========================================  =====================  ==================
Mutant      Change                                       Unit                   Outcome
==========  ===========================================  =====================  ==================
lane 4      ``row_room_next`` no longer waits for        lane, room test        killed by test
            empty transpose stores (``rows_held == 0``
            stuck at 1)
lane 9      coefficient entry 23's clock gate runs on    slot unit              open, refuted in
            the inverted clock                                                  the unit
lane 15     estimator 2's quantizer step resets to 16    lane, scale rule       open
lane 17     estimator 1's ``product_0`` resets to 512    lane, scale rule       open
top 3       the distributor restarts its chroma          front unit             open
            sequence on every green transfer, not only
            after green column 7
top 5       lane 5's slot-0 written count resets to 4    merger unit            open
top 8       lane 2's green row 7 reloads on every green  transpose unit         proved equivalent
            write
top 92      lane 4's estimator 3 keeps its Rice state    lane, scale rule       open
            through a reset
top 104     lane 1's coefficient entry 11 keeps its      slot unit              open
            value through a reset
top 109     ``read_buffer`` loads 1 during a reset       reconstruction unit    open
==========  ===========================================  =====================  ==================

``make mutants-settle`` runs the settled two and fails unless the test
kills lane 4 and the proof of top 8 holds. ``make mutants-settle-bad``
runs the proof set-up on a mutant that is not equivalent and passes only
when the checker refutes it. ``make -k mutants-open`` repeats the eight
attempts, each of which fails its target until a proof is found.

Before this run no survivor had a committed proof or test. Now two of ten
are settled:

=========================  ===============  ===============
Survivors                  Before           After
=========================  ===============  ===============
Lane (4)                   none settled     lane 4 killed
Top (6)                    none settled     top 8 proved
Open                       10               8
=========================  ===============  ===============

Lane 4: the room test
---------------------

The plan says that ``row_room`` is high while both transpose stores are
empty and at least one coefficient slot is free. The mutant drops the first
half, so a lane shows room while it still holds rows. In the top the
distributor looks at ``row_room`` only before a slice, when the stores are
empty in both designs, which is why the locked testbench cannot tell them
apart.

``tests/mutants/lane_room_tb.sv`` drives one lane as lane 0 of the row bus.
It sends two slices of 24 rows in the distributor's order and timing (a
green row every 12 cycles, an R-G row after green column 7 of every even
row), a scale for each slice after the count of the one before, and checks
that ``row_room`` is 0 from the third cycle after the first row until the
last one, and that it comes back within 8 cycles of the slice's last word.
From the first row to the last, the chroma store holds at least one row,
so the rule asks for 0 in every one of those cycles. The bench also checks
one count and one last word a slice, so that it cannot pass on a lane that
never codes. It runs in the four-state simulator and in Verilator:

===============  ==============================  ==============================
Design           Four-state simulator            Verilator
===============  ==============================  ==============================
RTL              ``BENCH PASS``, exit 0          ``BENCH PASS``, exit 0
Mutant lane 4    354 errors from cycle 12,       stops at the first error,
                 ``BENCH FAIL``, exit 1          exit 1
===============  ==============================  ==============================

::

   ERROR: tests/mutants/lane_room_tb.sv:83: cycle 12: row_room is high while the transpose stores hold rows of the slice

The make rule checks that the failure is this message, not a build error.
The bench was also run on mutant lane 9 and passed, as expected.

Top 8: the proof
----------------

Row 7 of a transpose store also reloads on the writes of rows 0 to 6, and
gets its own row on the eighth write. The column pass reads a store only
while it is complete, from the start of its column reads until the release
on column 7, and the store's own check ``row_into_busy_store`` holds that
no row is written into a complete store. ``transpose_unit`` wraps one
store with exactly those two rules: a write request passes only while the
store is not complete, and the columns are shown only while it is
complete. The row clock gates and the gated transform clock are as in the
lane, with ``test_mode`` at 0.

The check proves the synthesized mutant equal to the reference of the
unit as written, from a reset and with the reset free afterwards
(``tools/mutants/top_8.job``). It passed in 36 s, with the registers free
rather than paired one to one and the RTL's power-up taken as whatever
serves. The checker's verdict lines are kept with the job files.

The proof takes the two rules as given. The second is the column pass's
structure (its start needs the complete flag, and the release on column 7
is the only thing that clears it). The first is the store's check, which
every run of the testbench enables and passes, but no proof of it is
committed.

The bad input is ``top_8_bad.patch``, the same change one row lower (row 6
reloads on every write, so the eighth write spoils it). The same unit and
job refute it in 2 s, and the target checks that the checker's exit and
verdict say not equivalent, not merely undecided.

Attempts that found no proof
----------------------------

Each open mutant has a unit that holds its change and the logic that
keeps the change from the outputs. Where a rule of the rest of the design
was needed, the unit states it at its ports. Inputs outside the unit are
free. Every unit checked against itself (no patch) proved in 1 to 9 s,
in trial runs of the same files outside the make targets. With the
mutants, every check but one ran out of its 900 s budget without a
relation between the registers:

=========  ======================  ==============  ========================================
Mutant     Unit (cells,            Result          Rule or mask in the unit
           registers)
=========  ======================  ==============  ========================================
top 3      ``front_unit``          no answer,      a lane's input register takes plane and
           (8,797, 3,289)          824 s           data only with its ``row_valid``
top 5      ``merger_unit``         no answer,      ``header_valid`` is 0 in reset and in the
           (2,434, 865)            622 s           three cycles after it
top 109    ``recon_unit``          no answer,      the staging SRAMs see ``read_buffer``
           (6,339, 2,414)          804 s           only through the top's read enables, and
                                                   the distributor takes green outputs only
                                                   with ``green_valid``
top 104    ``slot_unit``           no answer,      none (column pass, slots, zigzag read and
           (6,062, 3,151)          749 s           control; the DCT is a box)
lane 9     ``slot_unit``           refuted, 13 s   none
           (6,058, 3,151)
lane 15,   ``lane_scale_rule``     no answer,      one scale a slice: after a scale the lane
lane 17,   (about 10,600, 1,745)   673, 746 and    sees none until its own count; row pass,
top 92                             711 s           transpose stores, column pass and
                                                   coefficient store are boxes
=========  ======================  ==============  ========================================

For lane 9 the checker names the clock pins of entry 23's 128 flip-flops
and a difference at ``read_data``. The unit shows ``read_data`` in every
cycle and leaves the coder's and the packer's signals to the control free,
so the difference may need inputs that the lane never gives. Its trace
was read but could not be tied to a lane state, and it was not replayed in
a lane bench, so the mutant stays open and is not claimed killable.

Other trials, outside the make targets, gave no more. Mutant 104 on the
whole lane with no boxes ran out at 873 s. Mutant 109 ran out at 832 s
with the RTL's registers that no reset sets chosen after the reset, as
the checker suggests, which would in any case cover only the first reset. The search
that looks only at moved registers does not apply to these mutants. Each
of these survivors needs a relation in which a register may differ
between the designs while a valid bit or a state several stages away is
0, as in the findings of top-route-3 and lane-route-1, and the checker's
own search did not find one in a unit of this size.

What was not done
-----------------

* The room test is not a bench of the sign-off configuration, so the
  command still counts lane 4 as a survivor. As an extra bench of the
  lane it would count for the mutant checks but not at a release.
* The rules that the units take as given are not proved: the transpose
  store's check is held by the testbench's runs, the scale rule and the
  header timing by the rate controller's structure.
* No test was found for the eight open mutants, and none is believed to
  exist for the top's five and the lane's 15 and 17, since the arguments in
  lane-route-1 and top-route-3 still stand.
* ``make -k mutants-open`` takes about 100 minutes and is not part of CI.
