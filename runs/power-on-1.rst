power-on-1: ring reset length at power-on
=========================================

The integration notes' power-on steps used to let ``ring_rst_n`` rise after
a single rising edge of ``ring_clk``. When that edge comes before the core
reset has reached the core's registers, the ring runs on power-up state.
The synchronizers of ``reload_request`` and ``config_ack`` in
``config_ring`` have no reset, so at the second ring edge ``reload_seen``
can be 1 with ``ring_rst_n`` already high, and the ring raises
``config_request`` by itself. The core is still in reset and never
acknowledges, so the ring stays busy, the SoC's update in step 3 is
refused, and the reload after the core reset takes the defaults (index 12)
in place of the configuration. In revision B2 and the grade's second top
the ring's copy of the status is cleared only by the core reset through a
two-flop synchronizer on ``ring_clk``, and a ring reset keeps it, so a
capture just after such a short ring reset shows power-up contents.

The fix is a limit in the power-on steps: both resets must be low across
four rising edges of ``ring_clk`` before ``ring_rst_n`` rises. The
specification now says that the core reset clears the ring's copy of the
status when it spans a rising edge of ``ring_clk``. The RTL, constraints
and layouts are unchanged. The project's four-state reset check already
holds both resets for four ring cycles.

Probe
-----

``make power-on-probe`` runs ``tests/probe/power_on_tb.sv`` on revision
B2's RTL at 889 ps, the grade's second top's RTL at 833 ps and release
1.1's RTL at 889 ps. Both resets are low from time zero, and
``ring_rst_n`` rises at the falling edge after the first, second, third or
fourth rising edge of ``ring_clk``, with ``rst_n`` still low. The bench
then captures the status in the first ring cycle, captures it again to
read the pending bit, shifts in 486 bits of constant quality at index 8,
pulses ``ring_update`` and reads the refused bit. Then ``rst_n`` rises,
the bench polls until the pending bit clears and reads the mode and index
that the core's shadow took for its first slice.

Each line runs once from an all-unknown start in the four-state simulator
(first ring edge 1.5 ns into the run) and from 100 random starts in
Verilator (``--x-initial unique``, ``+verilator+rand+reset+2``, seeds 1 to
100), with the first ring edge moved from 0.5 to 2.975 ns so that it falls
among the clk edges that carry the core reset in. The probe fails when a
run gives no readable result line, and was seen to fail on a copy of the
bench whose result line had another format. It judges nothing else.

Results of ``make power-on-probe``, in runs. The first capture counts a
capture in the first ring cycle whose 32 status bits are not all 0 (unknown
or 1). The other columns count a pending bit of 1 before the update, a
refused update, and a first slice's configuration other than constant
quality at index 8.

=============  ==========  ======  =========  =========  ========  ==========
RTL            Ring edges  Start   First      Pending 1  Refused   Not index
                                   capture                         8
=============  ==========  ======  =========  =========  ========  ==========
revision B2    1           X       1 of 1     0 of 1     0 of 1    0 of 1
revision B2    1           random  84 of 100  8 of 100   8 of 100  8 of 100
revision B2    2           X       1 of 1     0 of 1     0 of 1    0 of 1
revision B2    2           random  45 of 100  0 of 100   0 of 100  0 of 100
revision B2    3           X       1 of 1     0 of 1     0 of 1    0 of 1
revision B2    3           random  4 of 100   0 of 100   0 of 100  0 of 100
revision B2    4           X       0 of 1     0 of 1     0 of 1    0 of 1
revision B2    4           random  0 of 100   0 of 100   0 of 100  0 of 100
release 1.1    1           X       1 of 1     0 of 1     0 of 1    0 of 1
release 1.1    1           random  74 of 100  8 of 100   8 of 100  8 of 100
release 1.1    2           X       1 of 1     0 of 1     0 of 1    0 of 1
release 1.1    2           random  15 of 100  0 of 100   0 of 100  0 of 100
release 1.1    3           X       0 of 1     0 of 1     0 of 1    0 of 1
release 1.1    3           random  0 of 100   0 of 100   0 of 100  0 of 100
release 1.1    4           X       0 of 1     0 of 1     0 of 1    0 of 1
release 1.1    4           random  0 of 100   0 of 100   0 of 100  0 of 100
=============  ==========  ======  =========  =========  ========  ==========

The grade's second top gave the same counts as revision B2 in every row.
On all three lines the same eight random starts (seeds 10, 13, 41, 45, 53,
69, 73 and 98, with the first ring edge from 0.75 to 2.95 ns) read the
pending bit as 1, had the update refused and coded at index 12 in constant
bitrate, the defaults. Revision B2's seed 10::

   POWER_ON seed 10 ring_edges 1 ring_phase_ns 0.750 first_status 01001101111100001000111100011100 pending 1 refused 0 after_update_refused 1 reads 1 taken_mode 0 taken_index 12

Release 1.1's first captures after one and two edges show the pending bit
alone, unknown or 1, because its ring reset clears the status. Revision
B2's show power-up contents in the status fields too, and after three
edges still do so in 4 runs, whose first ring edge came 0.575 to 0.8 ns
into the run, before the core reset had reached the input of the ring's
synchronizer.
With four ring edges every run of every line read 0 in the first capture,
accepted the update and took index 8.

Not checked
-----------

* The four-state runs with one ring edge read the pending bit as 0 in the
  second capture, although the first capture shows it unknown. The four
  states show the cause in the status and the first capture, not in the
  refused update.
* A core reset that spans only two clk edges and no ring edge was not run.
  The specification's new wording leaves the ring's copy of the status
  uncleared in that case.
* Releases 1.0 and 1.2 to 1.4 were not run. Their ``config_ring`` and
  ``config_core`` are release 1.1's, line for line.
* Only RTL was simulated, not the routed netlists.
* The poll after the core reset stops at 100 reads and the table would not
  show it. Every run saw the pending bit clear at the first read.
