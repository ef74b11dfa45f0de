flat-2: both levels timed flat on the new top grid
==================================================

The same flat timing as flat-1 (``make flat-timing``), with the top of
top-route-3 and the lane of lane-route-2. Only the top's grid and its
placement and routing changed, so the tiles' figures stand as before.

===============================  ==========  ==========  ======================
Figure                           flat-1      flat-2      Note
===============================  ==========  ==========  ======================
Worst setup slack, SS            +24.3 ps    +24.3 ps    inside a tile
Fullness accumulator loop, SS    +107.1 ps   +95.3 ps    top, ``u_rate.fullness``
Packer pointer loop, SS          +235.6 ps   +235.6 ps   worst of the eight tiles
Worst hold slack, FF             +4.1 ps     +6.9 ps     whole die, flat
SLVT share, lane                 14.4%       14.4%       limit 32%
SLVT share, top                  6.4%        6.4%        limit 32%
===============================  ==========  ==========  ======================

The parasitics are the flow's own extraction (``6_final.spef``), not the
sign-off command's, and 707 drivers without parasitics drive no load, as
in flat-1.
