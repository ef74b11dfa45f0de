revb1-bench: revision B1's bench, model and source checks
=========================================================

Revision B1 puts the slice number into bits 39:36 of header word 1. Its RTL
is ``eco/slice_number.patch`` on release 1.1's patched RTL. This run brings
the reference model, the testbench and the design file to the field and
passes the sign-off groups that need only the sources.

The model takes the field as an option, off by default (``slice_numbers``
of ``Encoder``, ``Bench`` and ``run_case``). With it off, ``make_cases.py``
wrote all twelve release cases again byte for byte equal to
``tests/cases`` (``make model-cases-check``, two minutes on four cores).
``make model-selftest`` passes with two new checks: the number sequence,
and a run of flat slices across the wrap, a ring reset and a core reset
that differs from the same run with the option off in bits 39:36 of header
word 1 alone.

The bench's change is ``eco/slice_number_tb.patch``, which make applies to
a copy of ``tb/rawenc_tb.sv``. It reads its cases from ``build/revb1/cases``,
where ``make revb1-cases`` has the model play each release case's committed
beats, images and script again with the field on. The model must first give
each committed ``expect.hex`` with the field off, and the field may change
nothing but bits 39:36 of header word 1. The bench stops on the first slice
whose number differs from the model's. It fails a run whose case files hold
no number other than 0 although two slices followed one reset, and a
``slice_number`` run that did not see two wraps and a 0 after every core
reset.

Sign-off allows twelve bench runs, so the new ``slice_number`` run takes the
place of ``core_reset``. It plays the core reset run's steps unchanged and
then 38 slices more. Most of them are flat slices, which are the smallest
the coder can make, 4 words a lane and 34 words with the header. A block
with no AC coefficient still codes in at least 74 bits, so a slice of one
word a lane cannot be reached from the ports. The
slices run through the wrap from 15 to 1 with two ring resets alone between
them, leave back to back from the lane buffers and under random stalls, and
a core reset then lands with one slice partly sent after its header word 1.
Seventeen slices from 0 through the wrap again follow, with another ring
reset in mid-traffic.

::

   rawenc_tb slice_number seed 1: 58 slices, 5072 words checked, 18367 beats sent, 9 status reads, 7 core resets, 4 ring resets, 6 first-cycle beats after a core reset
   rawenc_tb slice_number: slice numbers 60 checked, 8 zero, 2 wrapped from 15 to 1

Sign-off
--------

``signoff run signoff/rawenc_revb1.toml --only lock,design,bench,coverage,mutants -j 4``
(version 1.6d) ran on 23 December 2026 in 17 minutes 52 seconds::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  coverage     3 of 3 items passed, 83 s
   PASS  bench        16 of 16 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 1067 s
   SIGNOFF PARTIAL rawenc_revb1 (not signed off): 5 passed; ...

The revision B column is revision B's sign-off run on release 1.1's RTL
and bench (report of 23 December 2026 in ``build/signoff/rawenc_revb``).

=================================  ================  ================
Figure                             Revision B        Revision B1
=================================  ================  ================
``bench_slice_cycles``             297               297
``bench_header_latency_cycles``    408               408
Lines covered                      1,217 of 1,223    1,219 of 1,225
Branches covered                   563 of 568        564 of 569
Mutants caught, all                27 of 30          27 of 30
Mutants caught, control            17 of 20          17 of 20
RTL simulation, twelve runs        14.9 s            17.3 s
=================================  ================  ================

The six survivors are the same six as in revision B's run, and none lies in
the merger. Mutant 109 only forces recon's ``read_buffer`` to 1 while the
core reset lasts, and ``read_buffer`` is loaded from ``read_select`` before
its first use, so no run can show it. Mutant 5 changes a reset value of a
lane buffer's written count, which the first stored word overwrites before
the merger reads the slot. The other four hold a row clock gate of a
transpose store open, let the distributor's chroma sequence start on every
green transfer, and keep two lane registers out of reset. We read them but
found no port-level test for them, and none was proved equivalent within
the command's time. No draw fell on the slice number's register or its OR
term.

Bad inputs
----------

``make revb1-bench-bad`` runs the patched bench on release 1.1's RTL. Every
one of the twelve runs stops at its second slice, with
``slice 1 carries slice number 0, expected 1``. The release's own workload
case, which agrees with that RTL word for word, fails with
``30 slice numbers checked across 0 core resets, all 0``. Three broken
copies of the counter fail the ``slice_number`` run:

==========================================  ==========================================
Counter                                     First failure
==========================================  ==========================================
wraps from 15 to 0                          slice 36 carries slice number 0, expected 1
kept through the core reset                 slice 3 carries slice number 3, expected 0
advances on header word 0                   slice 0 carries slice number 1, expected 0
==========================================  ==========================================

The same target gives the patched RTL the core reset run's numbered case
under the name ``slice_number``. It agrees word for word and fails at the
end with ``0 wraps and 7 slices numbered 0 after 6 core resets``. ``make
model-cases-bad`` gives the case writer a release case with one expected
word changed and a copy of the model that puts the field at bits 38:35, and
it refuses both.

All twelve runs also pass in the four-state simulator
(``make revb1-bench-four-state``), and in Verilator through
``make revb1-bench``.

Not covered
-----------

The groups that need a netlist or a layout (gate-level simulation,
equivalence and everything after) were not run, and neither was the goals
check, so the bench figure goals of 297 and 408 cycles were not judged by
the command. The figures equal those bounds. The bench checks the field at
the ports only, and the bad inputs ran in Verilator alone. The spare-cell
change in the routed top is left to gate-level simulation and the
equivalence check of revision B1's netlist, which this run did not reach.
