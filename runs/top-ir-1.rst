top-ir-1: the tiles' own power and the SoC's bumps
==================================================

top-route-2's drop of 1.41% fed every M9 strap over its whole length and
left the tiles' current out. This run takes the same layout with the
sign-off command's power and IR-drop groups only. Each tile now counts with
the 9.261 mW of the lane's passing run (lane-route-2), and the supplies
enter at feed points under the SoC's bumps, which the top's configuration
lists. The bumps here stood in four rows 57.24 um apart, over every M9
strap pair at 21.6 um with the rails alternating, each feeding 16 um of its
strap.

=================  ===================  ===================
Figure             top-route-2          top-ir-1
=================  ===================  ===================
Tile power         none counted         9.261 mW each
Feed               every M9 strap,      42 bumps a rail,
                   full length          16 um pads
Power, TT          80.5 mW              154.6 mW
Drop on VDD        1.41% (9.9 mV)       2.47% (17.3 mV)
Drop on VSS        1.39% (9.7 mV)       2.34% (16.4 mV)
Limit              2%                   2%
=================  ===================  ===================

The worst points are the code SRAMs in the band, where the top's own logic
and the SRAMs draw most of the band's current between two bump rows. The
sign-off report gives::

   fail drop/VDD: 2.4686 % (at most 2), 17.3 mV at lane[2].u_buffer.u_sram.u_macro (301.953, 114.48)
   fail drop/VSS: 2.336 % (at most 2), 16.4 mV at lane[7].u_buffer.u_sram.u_macro (422.255, 114.096)

To find which layers carried the drop, the same layout was solved again
with our own static analysis (not committed, and not a sign-off figure) with
one layer's resistance scaled at a time. Making M8 and M9 2.5 times as
conductive took the worst point from 17.5 to 13.2 mV, M7 twice as
conductive to 15.1 mV, and M5 three times as conductive to 16.0 mV. The next layout (top-route-3) therefore widens the M8 and M9 straps
to 2 um at half the pitch, doubles the M7 straps, and takes the bumps in
five rows 45.79 um apart with 12 um pads, so that a row lies on the band.
