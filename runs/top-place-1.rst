top-place-1: the top placed on the lane's abstract
==================================================

The top was placed with the eight tiles as macros, using the LEF and the
Liberty views written from the globally placed lane (lane-place-1), so its
figures through a tile are estimates. The die is 457.92 x 228.96 um, which
is 2:1. The tiles stand in two rows of four with 8 and 12 um channels, the
south row mirrored, and the band between the rows is 42.12 um high. The
west region is 48 um wide and holds the two staging SRAMs.

==============================  =========================
Figure                          Value
==============================  =========================
Cells after synthesis           25,066 (9,449 registers),
                                tiles and SRAMs included
Scan chains                     five of 1,693 to 1,694
                                flops (clk), one of 980
                                (ring_clk)
SLVT share, placed              3.0%
WNS / TNS after global place    0 / 0 ps
WNS / TNS after legalization    -15.5 / -21.2 ps
Fullness loop                   +124.7 ps
==============================  =========================

The one failing path after legalization starts at a code SRAM of tile
column 0 and ends at the merger's output register at the band's east
end::

   Startpoint: lane[0].u_buffer.u_sram.u_macro (fakeram7_128x64)
   Endpoint:   u_merger.out_data[59]
   SRAM read with its 10% derate   about 240 ps
   buffered wire along the band    about 600 ps
   slack                           -15.5 ps

The read data crosses the whole band in one cycle. The fix is a register
stage on the read path, so that the merger sees the data one or more
cycles later, which its queue absorbs.

The first placement also showed that the input stream's pins are spread
along the whole west edge rather than held between the staging SRAMs, and
the output pins along the whole east edge. Both edges are right, but the
pin span is not yet the plan's.

Not done in this run: clock tree, routing, hold, and flat timing across
the hierarchy.
