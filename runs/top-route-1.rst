top-route-1: the top routed on the routed lane, and its first full sign-off run
===============================================================================

The top was rebuilt from top-place-2's RTL on the views of the routed lane
(lane-route-1), taken through its clock tree, routing, fill and GDS, and
the sign-off command then ran every group on it. The code SRAMs' clock pins
were taken off before the tree and hung on the register tree after it,
which cut the hold buffers from 6,860 to 4,509. The tree builder's stock
handling had clocked them far ahead of the registers.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Placed cells (no fill or taps)  50,082, the eight tiles as one each
Cell area, utilization          7,229 um2 of cells, 79.1% with macros
Global-route overflow           5 edges, in the 2 um gap between tile
                                column 2's code SRAMs
Router violations               0
Setup slack, func, SS           +78.7 ps
Hold slack, func, FF            +6.2 ps
Clock latency, own registers    448 ps mean at SS, skew 77 ps
Port skew                       58 ps (the check passed)
Fullness loop, top alone        +107.1 ps
Power, workload, TT             80.5 mW
Static IR drop                  12.2% on VDD and VSS (limit 2%)
DRC, LVS                        clean
==============================  ==========================================

The verdict was SIGNOFF FAIL. Besides the missing record row, these items
failed::

   FAIL structure  unread_input: 16 unread inputs ... in_data[12] ...
   FAIL crossings  unlisted/func: 522 crossings with no [[crossing]] entry
   FAIL ir         drop/VDD: 12.186 % (at most 2), 85.3 mV at
                   lane[5].u_buffer.u_sram.u_macro (215.091, 114.48)
   FAIL slack      output_setup/shift/SS: -0.48276 ns, rst_n to out_valid
   FAIL exceptions 2 of 16 exceptions have no reason
   FAIL levels     rawenc_lane: no run of its own has judged this GDS

The 16 inputs are the upper four bits of every pixel field, which the
specification ignores, and they are now listed with that reason. The
crossings are now listed by scheme (the reset synchronizer, the ring's
handshake synchronizers, the ring registers into the shadow and the status
copy into the ring as qualified data, and the tiles' scan inputs, which
are static in the functional mode). In the shift mode ``rst_n`` reached
``out_valid`` through the test-mode reset bypass, and the shift mode now
holds ``rst_n`` inactive, as the scan shift itself does. The exceptions
failed only because a constraint file was edited while the run read it. A
second run of those four groups alone passed all four.

The drop is the grid's. It was fed only where the M8 straps reach the east
and west edges, and the worst point lies at a code SRAM at the band's
centre, 215 um from either edge. The grid now has M9 supply pins over the
whole die, which the power-grid step accepts, but the drop with them has
not been measured yet.

The lane's own run has to pass on this GDS before ``levels`` can pass, and
the clock skew of 340 ps that the flow reports is over every clock pin,
tiles' and macros' included, not the sign-off figure.
