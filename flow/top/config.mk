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
export MACRO_ROWS_HALO_X = 1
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
export PRE_RESIZE_TCL = flow/scripts/scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/legal_def.tcl
