# Lane tile, rawenc_lane

export PLATFORM = asap7
export DESIGN_NAME = rawenc_lane
export DESIGN_NICKNAME = rawenc_lane
export WORK_HOME = build/flow/lane

export SDC_FILE = constraints/rawenc_lane_func.sdc

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
export TILE_UTILIZATION = 58
export TILE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = flow/scripts/tile_size.tcl
export FOOTPRINT_TCL = flow/scripts/lane_pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export PDN_TCL = flow/scripts/lane_pdn.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = clk 0 4
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/scripts/placed_report.tcl
export PRE_RESIZE_TCL = tools/scan_enable_tree.tcl

# clock tree: budgets are re-read and timing repaired after the tree
export PRE_CTS_TCL = flow/scripts/clock_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)
export POST_CTS_TCL = flow/scripts/cts_repair.tcl

# repair: 10 ps of hold beyond the constraints, since hold inside a tile
# reads a few ps worse when the top is timed flat
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# finishing
export SKIP_REPORT_METRICS = 1
