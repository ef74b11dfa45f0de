top-route-3: the top signs off
==============================

The top was rebuilt from its floorplan with the denser upper grid that
top-ir-1 called for (M7 straps every 5.4 um, M8 and M9 straps 2 um wide
every 10.8 um) and its RTL, tiles and constraints unchanged. Placement,
tree and routing took about six minutes on 8 threads. The sign-off
command then ran every group with ``--record``, with the supplies fed at
the SoC's bumps (five rows, 12 um pads) and each tile at the 9.261 mW of
its own run. The verdict line was::

   SIGNOFF PASS rawenc: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

======================================  ==================  ==================
Figure                                  top-route-2         top-route-3
======================================  ==================  ==================
M7 / M8 / M9 strap pitch                10.8 / 21.6 /       5.4 / 10.8 /
                                        21.6 um             10.8 um
M8 and M9 strap width                   1.6 um              2.0 um
Global-route overflow                   5 edges             2 edges
Router violations, DRC, LVS             0, clean, clean     0, clean, clean
Setup slack, func, SS                   +78.7 ps            +84.2 ps
Hold slack, func, FF                    +6.2 ps             +6.5 ps
Setup slack, shift, SS                  +666.4 ps           +702.3 ps
Clock latency, own registers, SS        448 ps              436 ps
Clock skew / port skew                  77 / 41 ps          57 / 23 ps
Power, workload, TT                     154.6 mW            154.4 mW
IR drop, VDD / VSS                      2.47% / 2.34%       1.18% / 1.17%
Placed cells, cell area                 50,082, 7,229 um2   49,957, 7,209 um2
======================================  ==================  ==================

The top-route-2 column comes from its whole run on the bump feeds of
top-ir-1 (four rows, 16 um pads). The worst drop now lies at the band's
code SRAMs, 8.2 mV::

   PASS  ir  drop/VDD 1.1757 % (at most 2), 8.23 mV at lane[7].u_buffer.u_sram.u_macro (422.255, 114.48)
             drop/VSS 1.1746 % (at most 2), 8.22 mV at lane[2].u_buffer.u_sram.u_macro (301.953, 114.096)

The routed netlist passed our scan shift check on all 38 chains (71,413
flops, the longest 1,918), and flat-2 times it with the tiles. Coverage
stayed at 99.5% of lines and 98.9% of branches, and mutants at 27 of 30
and 17 of 20, with the same six survivors as top-route-2.

====  ==========================================  ==========================================
No.   Mutation (from the sign-off report)         Finding
====  ==========================================  ==========================================
3     ``distributor.v:98``, ``green_column ==     Equivalent, proved. A row's green
      3'd7`` stuck at 1 (the whole condition      transfers always come as columns 0 to 7
      becomes ``green_valid``)                    in eight cycles, and green wins the bus
                                                  in those cycles, so the chroma sequence
                                                  restarts unseen. The distributor's own
                                                  RTL check catches it, but the command
                                                  strips RTL checks.
5     ``code_buffer.v:135``, lane 5's slot-0      Equivalent, proved with one assumption
      written count resets to 4                   (no header in the first three cycles
                                                  after reset, which the rate controller
                                                  gives). The count is rewritten by the
                                                  lane's first word long before the
                                                  merger reads it.
8     ``lane_transpose.v:41``, lane 2's green     Equivalent by argument. Row 7 also
      row 7 reloads on every green write          reloads on writes of rows 0 to 6, which
                                                  the ``row_room`` rule keeps outside the
                                                  time row 7 holds live data (the RTL
                                                  check ``row_into_busy_store``).
92    ``lane_rice.v:21``, lane 4's estimator 3    Equivalent by argument. Every block
      coder state keeps its value through reset   starts with a DC coefficient, which
                                                  loads the state before it is used.
104   ``lane_coefstore.v:28``, lane 1's           Equivalent by argument. No slot is read
      coefficient entry 11 keeps its value        before the column pass has rewritten
      through reset                               it, since reset clears ``slots_ready``.
109   ``recon.v:53``, ``read_buffer`` loads 1     Control side proved, data side by
      during reset                                argument. Every read loads
                                                  ``read_buffer`` on the same edge, so
                                                  the old value is never used.
====  ==========================================  ==========================================

The findings come from scratch work that is not part of the project. Each
mutation was copied from the command's own mutated netlist into a copy of
the RTL, and all twelve testbench runs passed on every one. A random
comparison against the clean RTL then hashed every output each cycle over
eight seeds of 800,000 cycles, with 480 core resets, 179 ring resets, 735
configuration changes and 407 framing errors in mid-traffic, and found no
difference for any of the six. The proofs were model checks of the
original against the mutant on the units named, each first seen to fail
on a planted difference. Proofs of 92, 104 and the data side of 109 did
not finish in 40 to 50 minutes, so those three rest on the argument and
the random runs. No better test was written, since none was found that
any input can fail.

Excerpts of the flow's final reports (``make excerpts``)::

   global route         overflow 2 (last congestion table)
   router violations    0
   setup TNS / WNS      0.0 / 0.0 ps, worst slack 77.9 ps (SS, flow)
   hold TNS / worst     0.0 / 6.9 ps (FF, flow)
   loop slack           95.3 ps (fullness loop, top alone)
