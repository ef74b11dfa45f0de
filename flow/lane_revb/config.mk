# Lane tile, revision B: rawenc_lane at 889 ps in the released outline

include flow/lane/config.mk

export WORK_HOME = build/flow/lane_revb
export FLOW_VARIANT = revb
export SDC_FILE = constraints/rawenc_lane_revb_func.sdc

# floorplan: the released tile's die, so that pins, outline and the top's
# floorplan stay as they are
export TILE_DIE = 93.582 93.420

# clock tree: the spare flops join their nearest leaf after the tree, and
# the chains, stitched by place before the tree, are reordered leaf by leaf
# after it, ahead of timing repair
export PRE_CTS_TCL = flow/scripts/revb_cts_pre.tcl
export POST_CTS_TCL = flow/scripts/revb_cts_post.tcl

# floorplan: spare cell groups on a 5 x 5 grid over the core, placed and
# fixed after the taps
export PDN_TCL = flow/scripts/lane_revb_pdn.tcl
export SPARE_REGIONS = core
export SPARE_GRID = 5 5
export SPARE_TOLERANCE = 3

# repair: the specification's 8 ps of hold uncertainty is the margin, and
# the flow adds only measured offsets. Sign-off read the tile's hold 0.2 ps
# below the flow's extraction at FF on the released lane (lane-route-3),
# 0.4 ps and 0.6 ps on the grade's (grade-1, grade-2). Timed flat, no tile
# endpoint read hold more than 0.01 ps below the tile alone (revb-1), so
# 1 ps.
export HOLD_SLACK_MARGIN = 1
export CTS_HOLD_REPAIR_TCL = tools/cts_hold_repair.tcl

# routing: no repair at global route, whose hold repair padded ends that
# met (412 buffers for 12 short ends). The routed tile gets the last
# repair on extracted wires instead.
export SKIP_INCREMENTAL_REPAIR = 1

# SLVT cells go back to LVT wherever their paths keep 15 ps of
# setup on the routed wires, since the flow's extraction reads the tile's
# setup about 5 ps below sign-off's (triage-1g2). Hold is then repaired on
# the routed wires to the same 1 ps, at the ends that miss it.
export POST_DETAIL_ROUTE_TCL = flow/scripts/lane_route_post.tcl
export ROUTE_ECO_TCL = tools/route_eco.tcl
export VT_RECOVER_MARGIN = 15
export ROUTED_HOLD_MARGIN = 1
