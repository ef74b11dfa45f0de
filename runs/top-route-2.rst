top-route-2: the top's grid fed from M9
=======================================

top-route-1 fed the top's grid only where the M8 straps reach the east and
west die edges, and its static drop was 12.2% at the code SRAMs in the
band's centre. The grid now has supply pins on its M9 straps over the whole
die, 21 shapes a net, and the top was rebuilt from its floorplan. Only the
power and IR-drop groups were run on it.

=================  ===================  ===================
Figure             top-route-1          top-route-2
=================  ===================  ===================
Feed               M8 ends at the       21 M9 pin shapes a
                   east and west edges  net
Power, TT          80.5 mW              80.5 mW
Drop on VDD        12.19% (85.3 mV)     1.41% (9.9 mV)
Drop on VSS        12.08% (84.6 mV)     1.39% (9.7 mV)
Limit              2%                   2%
=================  ===================  ===================

Both figures are estimates. The sign-off command fed the nets over every M9
pin shape with ideal supplies, where the SoC will feed them at its bumps,
and it counted the tiles at nothing, since the lane had no passing run on
that GDS yet. The 67.6 mW of macros is the SRAMs alone, from their Liberty
views and the figures of the specification. The lane's own run gave
9.26 mW a tile, so the tiles' current is left out, which is the second
review's case S2. Run top-ir-1 repeats the analysis with both corrections.

A whole sign-off run on this layout, with the tiles at their own power and
the bump feeds of top-ir-1, then failed on IR drop alone (2.47%), with the
record row open. Its other 28 groups passed, DRC and LVS among them::

   SIGNOFF FAIL rawenc (not signed off): 28 passed; failed: ir; open: record;
   not applicable: frozen, antenna, rebuilt, faults
