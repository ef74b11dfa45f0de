flat-1: both levels timed flat across the hierarchy
===================================================

The top's routed netlist (top-route-2) was linked with every tile resolved
to the routed lane netlist (lane-route-2), the flow's extracted parasitics
were read for the top and, by instance path, for each of the eight tiles,
and the functional constraints of the top were timed with propagated
clocks (``make flat-timing``). The Vt share was counted on both final
netlists (``make vt-share``).

===============================  ==========  ===========================
Figure                           Value       Note
===============================  ==========  ===========================
Worst setup slack, SS            +24.3 ps    whole die, flat
Fullness accumulator loop, SS    +107.1 ps   top, ``u_rate.fullness``
Packer pointer loop, SS          +235.6 ps   worst of the eight tiles
Worst hold slack, FF             +4.1 ps     whole die, flat
SLVT share, lane                 14.4%       limit 32%
SLVT share, top                  6.4%        limit 32%
===============================  ==========  ===========================

The parasitics are the flow's own extraction (``6_final.spef``), not the
sign-off command's, and 707 drivers without parasitics drive no load,
which the check allows. The flat hold slack is 5.5 ps below the lane's own
sign-off figure, as the tile's clock arrives through the top's tree.
