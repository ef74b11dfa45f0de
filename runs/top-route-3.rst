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
and 17 of 20, with the same six survivors as top-route-2:

====  ======================================================================
No.   Mutation (from the sign-off report)
====  ======================================================================
3     ``distributor.v:98``, ``green_column == 3'd7`` stuck at 1 in
      ``chroma_active``
5     ``code_buffer.v:135``, bit 2 of ``slot_written``'s reset value
      inverted in lane 5's buffer
8     ``lane_transpose.v:41``, ``write_row == g`` stuck at 1 in the clock
      gate of lane 2's green row 7
92    ``lane_rice.v:21``, the reset of lane 4's estimator 3 coder state
      held off
104   ``lane_coefstore.v:28``, the reset term of lane 1's coefficient entry
      11 clock gate held off
109   ``recon.v:53``, the reset of ``read_buffer`` held on
====  ======================================================================

These have no better test yet. The IR figure is an estimate, since the
SRAMs count with their Liberty power plus the specification's 6 and 3 mW,
and their timing rests on typical-only views with a 10% derate.

Excerpts of the flow's final reports (``make excerpts``)::

   global route         overflow 2 (last congestion table)
   router violations    0
   setup TNS / WNS      0.0 / 0.0 ps, worst slack 77.9 ps (SS, flow)
   hold TNS / worst     0.0 / 6.9 ps (FF, flow)
   loop slack           95.3 ps (fullness loop, top alone)
