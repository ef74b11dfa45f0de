# RAW encoder top, rawenc, with eight lane tiles and ten SRAMs

export PLATFORM = asap7
export DESIGN_NAME = rawenc
export DESIGN_NICKNAME = rawenc
export WORK_HOME = build/flow/top

export SDC_FILE = constraints/rawenc_func.sdc

# macros: the SRAMs, and the lane from its placed abstract
SRAMS = fakeram_256x128 fakeram7_128x64
LANE_VIEW = build/views/rawenc_lane
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(LANE_VIEW).lef
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(LANE_VIEW)_ss.lib

# libraries and corners; the SRAMs have a typical view only
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(LANE_VIEW)_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(LANE_VIEW)_ff.lib

# floorplan: two rows of four tiles about a band, die 2:1
export TOP_BAND = 42.12
export TOP_WEST = 48
export TOP_CHANNEL = 8
export TOP_CENTRE_CHANNEL = 12
export PRE_FLOORPLAN_TCL = flow/scripts/top_size.tcl
export FOOTPRINT_TCL = flow/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export MACRO_PLACE_HALO = 1 1
# Every SRAM pin is on one edge, and hold repair puts several buffers on
# each input. With rows ending 1 um from a macro, global routing overflowed
# along that edge, so rows end 3 um from a macro's side.
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/scripts/top_pdn.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement and scan: chains 32 to 36 hold the top's clk flops, chain 37
# the ring's, and chains 0 to 31 run through the tiles
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = clk 32 5 ring_clk 37 1
export SCAN_NOT_LAST = *first_stage*
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/scripts/placed_report.tcl
export PRE_RESIZE_TCL = tools/scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/legal_def.tcl

# clock tree: SRAM clocks join the register tree after it is built, and
# budgets are re-read and timing repaired after the tree
export PRE_CTS_TCL = flow/scripts/top_cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)
export POST_CTS_TCL = flow/scripts/top_cts_post.tcl

# repair: 5 ps of hold beyond the constraints. Most hold buffers go to the
# SRAM inputs, whose views ask 50 ps of hold at every corner.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 5

# routing: no repair at global route. Its clock wire estimates read the
# top's registers 20 to 40 ps late against extraction, so its hold repair
# padded paths that met (4,400 buffers at 788 ends). The routed design gets
# its last repair on extracted parasitics instead.
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/band_routing.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# finishing: the tiles' layout goes into the GDS, and the fakerams stay
# black boxes
export PRE_FINAL_REPORT_TCL = flow/scripts/upper_layer_rc.tcl
export ADDITIONAL_GDS = build/flow/lane/results/asap7/rawenc_lane/base/6_final.gds
export SKIP_REPORT_METRICS = 1
