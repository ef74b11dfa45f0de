# RAW encoder top, revision B: release 1.1's RTL at 889 ps on revision B's
# tiles, in release 1.1's floorplan

include flow/top/config.mk

export WORK_HOME = build/flow/top_revb
export FLOW_VARIANT = revb

# revision B's tiles
LANE_VIEW = build/views/revb/rawenc_lane
export ADDITIONAL_GDS = build/flow/lane_revb/results/asap7/rawenc_lane/revb/6_final.gds

# floorplan: spare cell groups in the central band (9 x 2) and the west
# region (1 x 3 north and south), placed and fixed after the taps
export PDN_TCL = flow/scripts/top_revb_pdn.tcl
export SPARE_REGIONS = band northwest southwest
export SPARE_GRID = 9 2 1 3 1 3
export SPARE_TOLERANCE = 3

# clock tree: gates whose registers exchange data on one net, the merger on
# one branch, each SRAM gate tapped early enough for the macro's input
# hold, and the spare flops on their nearest leaf. The larger gate drives
# the SRAM's 25 fF clock pin about 10 ps sooner, which the staging SRAM
# in the north-west corner needs.
# placement: timing-driven placement keeps none of its repairs. It times
# the tiles' arcs with ideal clocks, which put each tile's registers later
# than the top's by the tile's clock insertion, and that moves with every
# lane build (245 to 252 ps in revb-2, 217 to 229 ps in revb-3). The repairs
# that it kept took the top from 5,447 to 5,701 um2 of cells after placement
# in revb-3 (3,330 repair buffers, 362 of them on scan_en), and the tree,
# built on the larger netlist, 909 buffers against 744. Repair after the
# tree, with the tiles' clocks propagated, does what timing needs.
export GPL_KEEP_OVERFLOW = 0
# With nothing kept, the port buffers followed their drivers: 125 of 201
# ended over 50 um from their pins, up to 276 um, and scan_out ports had
# up to 594 ps of transition at SS in the views (revb-3). They are put
# beside their pins after global placement, as far as the tiles leave room.
export POST_GLOBAL_PLACE_TCL = flow/scripts/top_revb_place_post.tcl

export PRE_CTS_TCL = flow/scripts/top_revb_cts_pre.tcl
export POST_CTS_TCL = flow/scripts/top_revb_cts_post.tcl
export SRAM_GATE_MASTER = ICGx8DC_ASAP7_75t_L

# repair: the specification's 8 ps of hold uncertainty is the margin, and
# the flow adds only the offset between its extraction and sign-off's at
# FF, 2.8 ps at most over releases 1.0, 1.1 and 1.2 (runs top-eco-2,
# grade-1 and grade-2)
export HOLD_SLACK_MARGIN = 3
export CTS_HOLD_REPAIR_TCL = tools/cts_hold_repair.tcl
export ROUTED_HOLD_MARGIN = 3
