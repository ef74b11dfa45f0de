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
3     ``distributor.v:98``, ``green_column ==     Equivalent by argument (below). No
      3'd7`` stuck at 1 (the whole condition      proof of it is committed.
      becomes ``green_valid``)
5     ``code_buffer.v:135``, lane 5's slot-0      Equivalent by argument (below), with
      written count resets to 4                   one assumption that the rate controller
                                                  meets. No proof of it is committed.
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
109   ``recon.v:53``, ``read_buffer`` loads 1     Equivalent by argument (below), on the
      during reset                                control and the data side. No proof of
                                                  it is committed.
====  ==========================================  ==========================================

Mutant 3 restarts the chroma sequence on every green transfer, where the
RTL restarts it only at green column 7. The chroma registers
(``chroma_active``, ``chroma_index``, ``chroma_odd``, ``chroma_last``)
reach the outputs only through the bus head (``bus_valid``, ``bus_plane``,
``bus_data``) and through ``guard``, which holds back ``room_ok``. A row's
green transfers always come as columns 0 to 7 in eight consecutive
cycles, because the reconstruction reads words 1 to 8 on consecutive edges
and its pipeline never stalls. The 12-cycle row period then leaves exactly
the four cycles of the chroma sequence before the next row's column 0, so
in the RTL the sequence is idle whenever green is valid. During the green
cycles the mutant's ``chroma_active`` is set, but green wins the bus head,
and ``chroma_index`` stays 0, so ``chroma_end`` stays low and ``guard``
counts as in the RTL. At column 7 both load the same values and agree from
then on. A reset that cuts a row short clears ``chroma_active`` in both,
and the mutant may then hold another ``chroma_index`` or ``chroma_odd``
until the next column 7. Those reach only ``bus_plane`` and ``bus_data``
in cycles without ``bus_valid``, and a lane loads its row inputs only with
``row_valid``. The distributor's own RTL check
(``green_row_met_the_chroma_sequence``) fires on the mutant, but the
command strips RTL checks.

Mutant 5 resets lane 5's slot-0 written count (``slot_written[5:0]``) to
4 instead of 0. The count goes only to the merger, which registers it and
uses it only in ``data_ready`` while it sends lane 5's words from slot 0.
The first word that lane 5 stores after a reset goes to slot 0
(``store_slot`` resets to 0) and rewrites the count. It is stored in the
cycle after it enters the queue, since the merger cannot be reading lane 5
yet. Before the merger reaches lane 5 in slot 0 it needs ``slot_done`` of
slot 0 from all eight lanes, which comes no earlier than that first word,
and it then sends both header words and at least one word from each of
lanes 0 to 4. By then it has long seen the rewritten count. The argument
assumes that no header is valid in the first three cycles after a reset,
because the merger's copies of ``slot_done`` and ``slot_written`` are not
reset and follow the reset values a cycle late. The rate controller meets
this, since the same reset clears ``header_valid`` and it is set again
only after all eight lanes have reported a slice and their counts have
passed its pipeline.

Mutant 109 loads ``read_buffer`` with 1 during a reset, where the RTL
keeps its value. On the control side, ``read_buffer`` selects the staging
SRAM whose ``ce_in`` a read raises. The same reset clears ``read_enable``,
which is set again only on the step out of IDLE that also loads
``read_buffer`` from ``read_select``, and FILL, HOLD and RUN are reached
only through that step. Whenever ``read_enable`` is 1, both designs
therefore hold the same ``read_buffer``, and the SRAMs see the same
enables, addresses and data. On the data side, ``read_buffer`` passes to
``macro_buffer``, which selects the read data into ``data_pixels``. The two
can differ only between the reset and the first read, while
``data_valid`` is 0. With ``test_mode`` at 0 the line buffer is clocked
only on ``data_valid``. The gradient and site registers take
``data_pixels`` in every cycle, but each value reaches ``site_green``,
``site_pixels`` and ``green_pixels`` together with its own
``green_valid``, which is 0 unless the word came with ``data_valid``. The
distributor takes those outputs only with ``green_valid``, so a word
selected from the wrong buffer is never used.

The findings come from scratch work that is not part of the project. Each
mutation was copied from the command's own mutated netlist into a copy of
the RTL, and all twelve testbench runs passed on every one. A random
comparison against the clean RTL then hashed every output each cycle over
eight seeds of 800,000 cycles, with 480 core resets, 179 ring resets, 735
configuration changes and 407 framing errors in mid-traffic, and found no
difference for any of the six. That work also ran model checks of the
original against the mutant on the units named, and those of 92, 104 and
the data side of 109 did not finish in 40 to 50 minutes. None of these
checks is in the project, so no proof of any of the six is committed.
Each finding rests on its argument from the RTL and on the random runs,
and all six stay survivors. No better test was written, since none was
found that any input can fail.

Excerpts of the flow's final reports (``make excerpts``)::

   global route         overflow 2 (last congestion table)
   router violations    0
   setup TNS / WNS      0.0 / 0.0 ps, worst slack 77.9 ps (SS, flow)
   hold TNS / worst     0.0 / 6.9 ps (FF, flow)
   loop slack           95.3 ps (fullness loop, top alone)
