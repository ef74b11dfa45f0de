# Tool invocations for the levels that the Makefile names

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 8

SYNTH := gatesyn
PNR := /usr/local/bin/laypnr

# libraries
NLDM := $(PLATFORM_DIR)/lib/NLDM
CELL_GROUPS := SIMPLE AO OA INVBUF SEQ
slow_libs = $(foreach vt,LVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
fast_libs = $(foreach vt,LVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2*.lib*)))
typical_libs = $(foreach vt,LVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
SLOW_LIBS := $(call slow_libs)
FAST_LIBS := $(call fast_libs)
TYPICAL_LIBS := $(call typical_libs)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LIBS := $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram7_128x64.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# The platform's barred cells, and every flop size but x1 so that repair
# cannot move a register off the cell that has a scan twin. The platform
# sets this list, so it goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# The tree builder spends skew on slack unless it is bounded. 20 ps keeps
# the port registers well inside the 30 ps that the port budgets allow.
CLOCK_TREE := -sink_clustering_enable -repair_clock_nets -max_skew 20 \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The flow's do- steps have no prerequisites among them, so its make must
# run them one at a time even when ours runs with -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' CTS_ARGS='$(CLOCK_TREE)'
PNR_RUN = $(PNR) -exit -threads $(THREADS)

# Messages that fail a placed level: names in the constraints that match
# nothing, and the timer's warnings of check_setup.
UNMATCHED := STA-03[4-6][0-9]\] .* not found|STA-047[0-9]\] .* does nothing
SETUP_WARNINGS := ^Warning: There (is|are) [0-9]+

# synthesis: $(call synthesize,DESIGN,SDC,RTL,OUT,BLACKBOXES,MACRO_LIBS,SETTINGS)
define synthesize
	mkdir -p $(4)
	DESIGN=$(1) SDC=$(2) RTL_FILES='$(3)' OUT=$(4) BLACKBOXES='$(5)' MACRO_LIBS='$(6)' $(7) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) --run-record $(4)/run.json tools/synth.tcl \
	  > $(4)/synth.log 2>&1 || (tail -20 $(4)/synth.log; exit 1)
	grep -h "FLOW-040\|FLOW-042\|PROOF-001" $(4)/synth.log
endef

# placed checks: $(call placed_checks,DEF,SDC,LEFS,LIBS,LOG)
define placed_checks
	mkdir -p $(dir $(5))
	LEF_FILES='$(3)' LIB_FILES='$(4)' DEF=$(1) SDC=$(2) $(PNR_RUN) flow/scripts/ci_checks.tcl > $(5).tmp 2>&1 \
	  || (tail -20 $(5).tmp; exit 1)
	! grep -E '$(UNMATCHED)|$(SETUP_WARNINGS)' $(5).tmp
	mv $(5).tmp $(5)
endef

orfs_results = build/flow/$(1)/results/asap7/$(2)/base

# slow-corner timing of a placed level: $(call placed_timing,ODB,SDC,LIBS,LOOPS,REPORT)
define placed_timing
	LIB_FILES='$(3)' ODB=$(1) SDC=$(2) LOOPS='$(4)' REPORT=$(5) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/scripts/report_timing.tcl > $(5:.rpt=.log) 2>&1 || (tail -20 $(5:.rpt=.log); exit 1)
	head -3 $(5)
endef

# stage timing: $(call stage_timing,ODB,SDC,LIBS,LOOPS,REPORT,PARASITICS,CHECK)
define stage_timing
	LIB_FILES='$(3)' ODB=$(1) SDC=$(2) LOOPS='$(4)' REPORT=$(5) PARASITICS=$(6) CHECK=$(7) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/scripts/report_timing.tcl > $(5:.rpt=.log) 2>&1 || (tail -20 $(5:.rpt=.log); exit 1)
	head -4 $(5)
endef

# Global routing is judged before detailed routing starts: the run stops
# when more gcell edges overflow than LIMIT. $(call route_overflow,LOG,LIMIT)
define route_overflow
	overflow=$$(grep -E '^Total +[0-9]+ +[0-9]+ +[0-9.]+%' $(1) | tail -1 | awk '{print $$NF}'); \
	  test -n "$$overflow" && test "$$overflow" -le $(2) || (echo "global route overflow: $${overflow:-no report} in $(1)"; exit 1)
endef

# Detailed routing must end without a violation: $(call route_clean,LOG)
define route_clean
	violations=$$(grep -oE 'Number of violations = [0-9]+' $(1) | tail -1 | grep -oE '[0-9]+$$'); \
	  test -n "$$violations" && test "$$violations" -eq 0 || (echo "router violations: $${violations:-no report} in $(1)"; exit 1)
endef

# $(call level_view,ODB,SDC,LIBRARY,LIBS,LIB_OUT,EXTRA)
define level_view
	LIB_FILES='$(4)' ODB=$(1) SDC=$(2) LIBRARY=$(3) LIB_OUT=$(5) PLATFORM_DIR=$(PLATFORM_DIR) $(6) \
	  $(PNR_RUN) flow/scripts/block_views.tcl > $(5:.lib=.log) 2>&1 || (tail -20 $(5:.lib=.log); exit 1)
endef

LANE_LOOPS := packer u_packer.fill* {u_packer.fill* u_packer.word*}
TOP_LOOPS := fullness u_rate.fullness* u_rate.fullness*

LANE_FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,tile_size.tcl lane_pins.tcl scan_swap.tcl lane_pdn.tcl)
LANE_PLACE_SCRIPTS := $(addprefix flow/scripts/,scan_stitch.tcl placed_report.tcl)
CTS_SCRIPTS := flow/scripts/clock_wires.tcl flow/scripts/cts_repair.tcl

# A lane build, from synthesis through the routed tile to its views for
# the top: the released lane (LANE) and the 1.2 GHz grade's (GRADE_LANE).
# Each has its NETLIST, SDC, CONFIG, RESULTS, LOGS, SYNTH_SETTINGS and
# ABSTRACT folder. Each stage keeps its database, so a change reruns from
# the stage that it touches. $(call lane_rules,PREFIX)
define lane_rules
$(1)_DEF := $$($(1)_RESULTS)/3_3_place_gp.def
$(1)_CLOCK_TREE ?= $$(CLOCK_TREE)
$(1)_ORFS = $$(ORFS) CTS_ARGS='$$($(1)_CLOCK_TREE)' DESIGN_CONFIG=$$($(1)_CONFIG) SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) VERILOG_FILES='$$(LANE_RTL)'

$(1)_SYNTH_SDC ?= $$($(1)_SDC)
$$($(1)_NETLIST): $$(LANE_RTL) $$($(1)_SYNTH_SDC) tools/synth.tcl
	$$(call synthesize,rawenc_lane,$$($(1)_SYNTH_SDC),$$(LANE_RTL),$$(@D),,,$$($(1)_SYNTH_SETTINGS))

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_NETLIST) $$($(1)_SDC)
	mkdir -p $$(@D)
	cp $$($(1)_NETLIST) $$(@D)/1_2_yosys.v
	cp $$($(1)_SDC) $$(@D)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_CONFIG) $$(LANE_FLOORPLAN_SCRIPTS) $$($(1)_FLOORPLAN_SCRIPTS)
	$$($(1)_ORFS) do-floorplan

$$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_DEF) &: $$($(1)_RESULTS)/2_floorplan.odb $$(LANE_PLACE_SCRIPTS)
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb tools/scan_enable_tree.tcl
	$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$$($(1)_RESULTS)/3_3_place_gp_timing.rpt: $$($(1)_RESULTS)/3_3_place_gp.odb flow/scripts/report_timing.tcl
	$$(call placed_timing,$$<,$$($(1)_SDC),$$(SLOW_LIBS),$$(LANE_LOOPS),$$@)

$$($(1)_RESULTS)/3_place_timing.rpt: $$($(1)_RESULTS)/3_place.odb flow/scripts/report_timing.tcl
	$$(call placed_timing,$$<,$$($(1)_SDC),$$(SLOW_LIBS),$$(LANE_LOOPS),$$@)

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$(CTS_SCRIPTS) $$($(1)_CTS_SCRIPTS) $$($(1)_SDC)
	$$($(1)_ORFS) do-4_1_cts do-4_cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb
	$$($(1)_ORFS) do-5_1_grt
	$$(call route_overflow,$$($(1)_LOGS)/5_1_grt.log,0)

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_ROUTE_SCRIPTS)
	$$($(1)_ORFS) do-5_2_route
	$$(call route_clean,$$($(1)_LOGS)/5_2_route.log)
	$$($(1)_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.v &: $$($(1)_RESULTS)/5_route.odb
	$$($(1)_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.def
	$$($(1)_ORFS) do-gds

$$($(1)_RESULTS)/4_cts_timing.rpt: $$($(1)_RESULTS)/4_cts.odb flow/scripts/report_timing.tcl
	$$(call stage_timing,$$<,$$($(1)_SDC),$$(SLOW_LIBS),$$(LANE_LOOPS),$$@,clock_tree,max)

$$($(1)_RESULTS)/5_1_grt_timing.rpt: $$($(1)_RESULTS)/5_1_grt.odb flow/scripts/report_timing.tcl
	$$(call stage_timing,$$<,$$($(1)_SDC),$$(SLOW_LIBS),$$(LANE_LOOPS),$$@,global_route,max)

$$($(1)_RESULTS)/6_final_ss.rpt: $$($(1)_RESULTS)/6_final.odb flow/scripts/report_timing.tcl
	$$(call stage_timing,$$<,$$($(1)_SDC),$$(SLOW_LIBS),$$(LANE_LOOPS),$$@,extracted,max)

$$($(1)_RESULTS)/6_final_ff.rpt: $$($(1)_RESULTS)/6_final.odb flow/scripts/report_timing.tcl
	$$(call stage_timing,$$<,$$($(1)_SDC),$$(FAST_LIBS),$$(LANE_LOOPS),$$@,extracted,min)

# Views for the top and for hand-off, from the routed tile: the LEF, and
# Liberty at each corner in a session of its own, from the constraints
# without the port driver, which would count into every arc.
$$($(1)_ABSTRACT)/rawenc_lane.sdc: $$($(1)_SDC)
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(1)_VIEW_INPUTS := $$($(1)_RESULTS)/6_final.odb $$($(1)_ABSTRACT)/rawenc_lane.sdc flow/scripts/block_views.tcl

$$($(1)_ABSTRACT)/rawenc_lane.lef $$($(1)_ABSTRACT)/rawenc_lane_ss.lib &: $$($(1)_VIEW_INPUTS)
	$$(call level_view,$$($(1)_RESULTS)/6_final.odb,$$($(1)_ABSTRACT)/rawenc_lane.sdc,rawenc_lane_ss,$$(SLOW_LIBS),$$($(1)_ABSTRACT)/rawenc_lane_ss.lib,LEF_OUT=$$($(1)_ABSTRACT)/rawenc_lane.lef)

$$($(1)_ABSTRACT)/rawenc_lane_tt.lib: $$($(1)_VIEW_INPUTS)
	$$(call level_view,$$($(1)_RESULTS)/6_final.odb,$$($(1)_ABSTRACT)/rawenc_lane.sdc,rawenc_lane_tt,$$(TYPICAL_LIBS),$$@)

$$($(1)_ABSTRACT)/rawenc_lane_ff.lib: $$($(1)_VIEW_INPUTS)
	$$(call level_view,$$($(1)_RESULTS)/6_final.odb,$$($(1)_ABSTRACT)/rawenc_lane.sdc,rawenc_lane_ff,$$(FAST_LIBS),$$@)

$(1)_VIEWS := $$($(1)_ABSTRACT)/rawenc_lane.lef $$(foreach corner,ss tt ff,$$($(1)_ABSTRACT)/rawenc_lane_$$(corner).lib)
endef

# the released lane
LANE_CONFIG := flow/lane/config.mk
LANE_RESULTS := $(call orfs_results,lane,rawenc_lane)
LANE_LOGS := build/flow/lane/logs/asap7/rawenc_lane/base
LANE_ABSTRACT := build/views
$(eval $(call lane_rules,LANE))

# The 1.2 GHz grade's lane. Synthesis prices an SLVT cell close to its LVT
# twin, which has the same footprint, so that the tighter clock is met by
# Vt at the released cell area rather than by larger cells.
GRADE_LANE_CONFIG := flow/lane_1g2/config.mk
GRADE_LANE_RESULTS := build/flow/lane_1g2/results/asap7/rawenc_lane/1g2
GRADE_LANE_LOGS := build/flow/lane_1g2/logs/asap7/rawenc_lane/1g2
GRADE_LANE_ABSTRACT := build/views/1g2
GRADE_LANE_SYNTH_SETTINGS := LEAK_PRICE=0.01
$(eval $(call lane_rules,GRADE_LANE))

# Revision B's lane: the released synthesis, laid out anew at 889 ps with
# its chains reordered on the tree and spare cells on a grid
REVB_LANE_CONFIG := flow/lane_revb/config.mk
REVB_LANE_RESULTS := build/flow/lane_revb/results/asap7/rawenc_lane/revb
REVB_LANE_LOGS := build/flow/lane_revb/logs/asap7/rawenc_lane/revb
REVB_LANE_ABSTRACT := build/views/revb
REVB_LANE_SYNTH_SDC := $(LANE_SDC)
REVB_LANE_FLOORPLAN_SCRIPTS := flow/scripts/lane_revb_pdn.tcl flow/scripts/spare_cells.tcl
REVB_CTS_SCRIPTS := flow/scripts/revb_cts_post.tcl flow/scripts/scan_reorder.tcl flow/scripts/spare_clock_off.tcl \
	flow/scripts/spare_clock_on.tcl tools/cts_hold_repair.tcl
REVB_LANE_CTS_SCRIPTS := $(REVB_CTS_SCRIPTS) flow/scripts/revb_cts_pre.tcl
REVB_LANE_ROUTE_SCRIPTS := flow/scripts/lane_route_post.tcl flow/scripts/vt_recover.tcl tools/route_eco.tcl
# Leaves aim at 50 ps of clock slew at SS rather than the libraries' 32.6 ps.
# At 32.6 ps the leaf clusters were bounded by slew, so that the spread of
# the registers around the fixed spare groups took the tree from 516 to 601
# buffers and the tile's clock power from 2.83 to 3.10 mW (runs revb-1,
# revb-2). Sign-off allows 60 ps of clock-pin slew at TT; the tree of run
# revb-3 read at most 49.1 ps at SS on placement estimates.
REVB_LANE_CLOCK_TREE := $(CLOCK_TREE) -max_slew 50
REVB_LANE_CTS_SCRIPTS += $(REVB_LANE_RESULTS)/clock_tree.args
# The settings go into a file that changes only with them, so that the
# tree is built again when they change.
.PHONY: FORCE
FORCE:
$(REVB_LANE_RESULTS)/clock_tree.args: FORCE
	mkdir -p $(@D)
	echo '$(REVB_LANE_CLOCK_TREE)' | cmp -s - $@ || echo '$(REVB_LANE_CLOCK_TREE)' > $@
$(eval $(call lane_rules,REVB_LANE))

build/ci/lane/checks.log: $(LANE_DEF) $(LANE_SDC) flow/scripts/ci_checks.tcl
	$(call placed_checks,$(LANE_DEF),$(LANE_SDC),$(CELL_LEFS),$(SLOW_LIBS),$@)

build/equivalence/lane/report.json: $(LANE_RESULTS)/3_3_place_gp.odb tools/equivalence.sh
	LIB_FILES='$(SLOW_LIBS)' tools/equivalence.sh rawenc_lane $(LANE_RESULTS)/3_3_place_gp.v \
	  $(dir $(LANE_NETLIST))stages $(@D) $(LANE_RTL)

# A top build, from synthesis on its tiles' views to the routed top:
# release 1.0's (TOP) and the 1.2 GHz grade's (GRADE_TOP). Each has its
# NETLIST, SDC, RTL, CONFIG, RESULTS, LOGS, and LANE (the lane build whose
# views and GDS it takes). $(call top_rules,PREFIX)
TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,top_size.tcl top_plan.tcl top_floorplan.tcl top_pins.tcl top_macros.tcl scan_swap.tcl top_pdn.tcl)
TOP_PLACE_SCRIPTS := $(addprefix flow/scripts/,scan_stitch.tcl placed_report.tcl)
TOP_CTS_SCRIPTS := $(CTS_SCRIPTS) flow/scripts/top_cts_pre.tcl flow/scripts/top_cts_post.tcl flow/scripts/scan_reorder.tcl

# Global routing at the top ends with about five overflowing edges in the
# 2 um gap between the two code SRAMs of tile column 2, with 0.15 or 0.10
# derating on the horizontal layers. Detailed routing clears them, and its
# own check allows no violation.
TOP_OVERFLOW_LIMIT := 10

define top_rules
$(1)_DEF := $$($(1)_RESULTS)/3_3_place_gp.def
$(1)_LEGAL_DEF := $$($(1)_RESULTS)/3_5_place_dp.def
$(1)_ORFS = $$(ORFS) DESIGN_CONFIG=$$($(1)_CONFIG) SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) VERILOG_FILES='$$($(1)_RTL)' \
	PRE_DETAIL_PLACE_TCL=tools/top_settings.tcl POST_DETAIL_ROUTE_TCL=tools/route_eco.tcl
$(1)_TIMING_LIBS := $$(SLOW_LIBS) $$(SRAM_LIBS) $$($$($(1)_LANE)_ABSTRACT)/rawenc_lane_ss.lib
$(1)_FAST_LIBS := $$(FAST_LIBS) $$(SRAM_LIBS) $$($$($(1)_LANE)_ABSTRACT)/rawenc_lane_ff.lib

$$($(1)_NETLIST): $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl $$($$($(1)_LANE)_ABSTRACT)/rawenc_lane_ss.lib
	$$(call synthesize,rawenc,$$($(1)_SDC),$$($(1)_RTL),$$(@D),rawenc_lane,$$(SRAM_LIBS) $$($$($(1)_LANE)_ABSTRACT)/rawenc_lane_ss.lib)

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_NETLIST) $$($(1)_SDC) $$($$($(1)_LANE)_VIEWS)
	mkdir -p $$(@D)
	cp $$($(1)_NETLIST) $$(@D)/1_2_yosys.v
	cp $$($(1)_SDC) $$(@D)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth

# The macros are placed with the pins in the first floorplan step. The
# flow's macro placer is left out: it stops at MPL-0005 on the tiles even
# where place_macro has put them on the track grid.
$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_CONFIG) flow/top/config.mk $$(TOP_FLOORPLAN_SCRIPTS) $$($(1)_FLOORPLAN_SCRIPTS)
	$$($(1)_ORFS) do-2_1_floorplan
	cp $$($(1)_RESULTS)/2_1_floorplan.odb $$($(1)_RESULTS)/2_2_floorplan_macro.odb
	$$($(1)_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_DEF) &: $$($(1)_RESULTS)/2_floorplan.odb $$(TOP_PLACE_SCRIPTS) $$($(1)_PLACE_SCRIPTS)
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$$($(1)_RESULTS)/3_place.odb $$($(1)_LEGAL_DEF) &: $$($(1)_RESULTS)/3_3_place_gp.odb tools/scan_enable_tree.tcl flow/scripts/legal_def.tcl tools/top_settings.tcl
	$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$$($(1)_RESULTS)/3_3_place_gp_timing.rpt: $$($(1)_RESULTS)/3_3_place_gp.odb flow/scripts/report_timing.tcl
	$$(call placed_timing,$$<,$$($(1)_SDC),$$($(1)_TIMING_LIBS),$$(TOP_LOOPS),$$@)

$$($(1)_RESULTS)/3_place_timing.rpt: $$($(1)_RESULTS)/3_place.odb flow/scripts/report_timing.tcl
	$$(call placed_timing,$$<,$$($(1)_SDC),$$($(1)_TIMING_LIBS),$$(TOP_LOOPS),$$@)

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$(TOP_CTS_SCRIPTS) $$($(1)_CTS_SCRIPTS) $$($(1)_SDC)
	$$($(1)_ORFS) do-4_1_cts do-4_cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb flow/scripts/band_routing.tcl
	$$($(1)_ORFS) do-5_1_grt
	$$(call route_overflow,$$($(1)_LOGS)/5_1_grt.log,$$(TOP_OVERFLOW_LIMIT))

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb tools/route_eco.tcl
	$$($(1)_ORFS) do-5_2_route
	$$(call route_clean,$$($(1)_LOGS)/5_2_route.log)
	$$($(1)_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.v &: $$($(1)_RESULTS)/5_route.odb flow/scripts/upper_layer_rc.tcl
	$$($(1)_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.def $$($$($(1)_LANE)_RESULTS)/6_final.gds
	$$($(1)_ORFS) do-gds

$$($(1)_RESULTS)/4_cts_timing.rpt: $$($(1)_RESULTS)/4_cts.odb flow/scripts/report_timing.tcl
	$$(call stage_timing,$$<,$$($(1)_SDC),$$($(1)_TIMING_LIBS),$$(TOP_LOOPS),$$@,clock_tree,max)

$$($(1)_RESULTS)/5_1_grt_timing.rpt: $$($(1)_RESULTS)/5_1_grt.odb flow/scripts/report_timing.tcl
	$$(call stage_timing,$$<,$$($(1)_SDC),$$($(1)_TIMING_LIBS),$$(TOP_LOOPS),$$@,global_route,max)

$$($(1)_RESULTS)/6_final_ss.rpt: $$($(1)_RESULTS)/6_final.odb flow/scripts/report_timing.tcl
	$$(call stage_timing,$$<,$$($(1)_SDC),$$($(1)_TIMING_LIBS),$$(TOP_LOOPS),$$@,extracted,max)

$$($(1)_RESULTS)/6_final_ff.rpt: $$($(1)_RESULTS)/6_final.odb flow/scripts/report_timing.tcl
	$$(call stage_timing,$$<,$$($(1)_SDC),$$($(1)_FAST_LIBS),$$(TOP_LOOPS),$$@,extracted,min)
endef

# release 1.0's top on the released lane
TOP_CONFIG := flow/top/config.mk
TOP_RESULTS := $(call orfs_results,top,rawenc)
TOP_LOGS := build/flow/top/logs/asap7/rawenc/base
TOP_LANE := LANE
$(eval $(call top_rules,TOP))

# the 1.2 GHz grade's top: release 1.1's RTL on the grade's lane
GRADE_TOP_CONFIG := flow/top_1g2/config.mk
GRADE_TOP_RESULTS := build/flow/top_1g2/results/asap7/rawenc/1g2
GRADE_TOP_LOGS := build/flow/top_1g2/logs/asap7/rawenc/1g2
GRADE_TOP_LANE := GRADE_LANE
$(eval $(call top_rules,GRADE_TOP))

# revision B's top: release 1.1's RTL at 889 ps on revision B's lane
REVB_TOP_CONFIG := flow/top_revb/config.mk
REVB_TOP_RESULTS := build/flow/top_revb/results/asap7/rawenc/revb
REVB_TOP_LOGS := build/flow/top_revb/logs/asap7/rawenc/revb
REVB_TOP_LANE := REVB_LANE
REVB_TOP_FLOORPLAN_SCRIPTS := flow/scripts/top_revb_pdn.tcl flow/scripts/spare_cells.tcl
REVB_TOP_CTS_SCRIPTS := $(REVB_CTS_SCRIPTS) flow/scripts/top_revb_cts_pre.tcl flow/scripts/top_revb_cts_post.tcl
REVB_TOP_PLACE_SCRIPTS := flow/scripts/top_revb_place_post.tcl flow/scripts/port_buffers.tcl
$(eval $(call top_rules,REVB_TOP))

# revision B2's top: revision B1's RTL with the ring mended, on revision
# B's lane, and the grade's second top: release 1.1's RTL with the same
# mend, on the grade's lane
REVB2_TOP_CONFIG := flow/top_revb2/config.mk
REVB2_TOP_RESULTS := build/flow/top_revb2/results/asap7/rawenc/revb2
REVB2_TOP_LOGS := build/flow/top_revb2/logs/asap7/rawenc/revb2
REVB2_TOP_LANE := REVB_LANE
REVB2_TOP_FLOORPLAN_SCRIPTS := $(REVB_TOP_FLOORPLAN_SCRIPTS)
REVB2_TOP_CTS_SCRIPTS := $(REVB_TOP_CTS_SCRIPTS)
REVB2_TOP_PLACE_SCRIPTS := $(REVB_TOP_PLACE_SCRIPTS)
$(eval $(call top_rules,REVB2_TOP))

GRADEB_TOP_CONFIG := flow/top_1g2b/config.mk
GRADEB_TOP_RESULTS := build/flow/top_1g2b/results/asap7/rawenc/1g2b
GRADEB_TOP_LOGS := build/flow/top_1g2b/logs/asap7/rawenc/1g2b
GRADEB_TOP_LANE := GRADE_LANE
$(eval $(call top_rules,GRADEB_TOP))

# Hand-off views of the top for each release: GDS, the layout tool's
# abstract, SS and FF Liberty, netlist and SPEF, each Liberty corner in a
# session of its own. Release 1.0 (TOP) is the base variant, release 1.1
# (ECO) the ECO's, and the grade, revision B, revision B2 and the grade's
# second top each their own build. Their rules are made at the end of this
# file. The Makefile finishes the
# LEF and writes the constraints. What only feeds those steps stays in each
# release's work folder. Each release has its model SDC, the level's
# constraints without the port driver, which would count into every arc;
# releases 1.0 and 1.1 share theirs.
RELEASES := TOP ECO GRADE_TOP REVB_TOP REVB2_TOP GRADEB_TOP
TOP_VIEWS := build/views/rawenc
TOP_VIEW_WORK := build/views/work
ECO_VIEWS := build/views/eco/rawenc
ECO_VIEW_WORK := build/views/eco/work
GRADE_TOP_VIEWS := build/views/1g2/rawenc
GRADE_TOP_VIEW_WORK := build/views/1g2/work
REVB_TOP_VIEWS := build/views/revb/rawenc
REVB_TOP_VIEW_WORK := build/views/revb/work
REVB2_TOP_VIEWS := build/views/revb2/rawenc
REVB2_TOP_VIEW_WORK := build/views/revb2/work
GRADEB_TOP_VIEWS := build/views/1g2b/rawenc
GRADEB_TOP_VIEW_WORK := build/views/1g2b/work
VIEW_MODEL_SDC := $(TOP_VIEW_WORK)/rawenc_model.sdc
TOP_MODEL_SDC := $(VIEW_MODEL_SDC)
ECO_MODEL_SDC := $(VIEW_MODEL_SDC)
GRADE_TOP_MODEL_SDC := $(GRADE_TOP_VIEW_WORK)/rawenc_model.sdc
REVB_TOP_MODEL_SDC := $(VIEW_MODEL_SDC)
REVB2_TOP_MODEL_SDC := $(VIEW_MODEL_SDC)
GRADEB_TOP_MODEL_SDC := $(GRADE_TOP_MODEL_SDC)
ECO_TIMING_LIBS := $(TOP_TIMING_LIBS)
ECO_FAST_LIBS := $(TOP_FAST_LIBS)

$(VIEW_MODEL_SDC): $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(GRADE_TOP_MODEL_SDC): $(GRADE_TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

top_view_inputs = $($(1)_RESULTS)/6_final.odb $($(1)_MODEL_SDC) flow/scripts/block_views.tcl
top_view = $(call level_view,$($(1)_RESULTS)/6_final.odb,$($(1)_MODEL_SDC),rawenc_$(2),$(3),$($(1)_VIEWS)_$(2).lib,$(4))

define top_view_rules
$($(1)_VIEW_WORK)/rawenc_abstract.lef $($(1)_VIEWS)_ss.lib $($(1)_VIEWS).spef &: $(call top_view_inputs,$(1))
	mkdir -p $($(1)_VIEW_WORK)
	$$(call top_view,$(1),ss,$$($(1)_TIMING_LIBS),LEF_OUT=$($(1)_VIEW_WORK)/rawenc_abstract.lef SPEF_OUT=$($(1)_VIEWS).spef)

$($(1)_VIEWS)_ff.lib: $(call top_view_inputs,$(1))
	mkdir -p $($(1)_VIEW_WORK)
	$$(call top_view,$(1),ff,$$($(1)_FAST_LIBS),SPEF_OUT=$($(1)_VIEW_WORK)/rawenc_ff.spef)

$($(1)_VIEWS).v: $($(1)_RESULTS)/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

$($(1)_VIEWS).gds: $($(1)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@
endef

build/ci/top/checks.log: $(TOP_DEF) $(TOP_SDC) flow/scripts/ci_checks.tcl
	$(call placed_checks,$(TOP_DEF),$(TOP_SDC),$(CELL_LEFS) $(SRAM_LEFS) $(LANE_ABSTRACT)/rawenc_lane.lef,$(SLOW_LIBS) $(SRAM_LIBS) $(LANE_ABSTRACT)/rawenc_lane_ss.lib,$@)

# Both levels again with every module kept after optimization across the
# borders, for the cell count of each unit. The netlists are hierarchical.
$(LANE_UNITS_NETLIST): $(LANE_RTL) $(LANE_SDC) tools/synth.tcl
	$(call synthesize,rawenc_lane,$(LANE_SDC),$(LANE_RTL),$(@D),,,KEEP_UNITS=1)

$(TOP_UNITS_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(LANE_ABSTRACT)/rawenc_lane_ss.lib
	$(call synthesize,rawenc,$(TOP_SDC),$(TOP_RTL),$(@D),rawenc_lane,$(SRAM_LIBS) $(LANE_ABSTRACT)/rawenc_lane_ss.lib,KEEP_UNITS=1)

# own simulation checks: the four-state simulator and Verilator
SIM4 := poppy sim --threads 1 --build-threads 2
VERILATOR := verilator --binary --timing

.PHONY: round-trip reset-xcheck
round-trip:
	SIM4='$(SIM4)' scripts/round_trip.sh
	VERILATOR='$(VERILATOR)' scripts/round_trip.sh --two-state

reset-xcheck:
	SIM4='$(SIM4)' scripts/reset_xcheck.sh

# flat timing across the hierarchy, of a top's and a lane's results:
# $(call flat_timing,LIBS,CHECK,REPORT[,TOP_RESULTS[,LANE_RESULTS[,SDC]]])
flat_inputs = $(1)/6_final.v $(2)/6_final.v $(1)/6_final.spef $(2)/6_final.spef $(3) scripts/flat_timing.tcl
FLAT_INPUTS := $(call flat_inputs,$(TOP_RESULTS),$(LANE_RESULTS),$(TOP_SDC))
define flat_timing
	mkdir -p $(dir $(3))
	LIB_FILES='$(1)' CHECK=$(2) REPORT=$(3) SDC=$(or $(6),$(TOP_SDC)) \
	TOP_NETLIST=$(or $(4),$(TOP_RESULTS))/6_final.v LANE_NETLIST=$(or $(5),$(LANE_RESULTS))/6_final.v \
	TOP_SPEF=$(or $(4),$(TOP_RESULTS))/6_final.spef LANE_SPEF=$(or $(5),$(LANE_RESULTS))/6_final.spef \
	  $(PNR) -exit -threads 4 scripts/flat_timing.tcl > $(3:.rpt=.log) 2>&1 || (tail -20 $(3:.rpt=.log); exit 1)
	grep -h '^FIGURE' $(3:.rpt=.log)
endef

build/flat/flat_ss.rpt: $(FLAT_INPUTS)
	$(call flat_timing,$(SLOW_LIBS) $(SRAM_LIBS),max,$@)

build/flat/flat_ff.rpt: $(FLAT_INPUTS)
	$(call flat_timing,$(FAST_LIBS) $(SRAM_LIBS),min,$@)

ECO_FLAT_INPUTS := $(call flat_inputs,$(ECO_RESULTS),$(LANE_RESULTS),$(TOP_SDC))
build/flat/eco/flat_ss.rpt: $(ECO_FLAT_INPUTS)
	$(call flat_timing,$(SLOW_LIBS) $(SRAM_LIBS),max,$@,$(ECO_RESULTS))

build/flat/eco/flat_ff.rpt: $(ECO_FLAT_INPUTS)
	$(call flat_timing,$(FAST_LIBS) $(SRAM_LIBS),min,$@,$(ECO_RESULTS))

# the 1.2 GHz grade, at its own period
GRADE_FLAT_INPUTS := $(call flat_inputs,$(GRADE_TOP_RESULTS),$(GRADE_LANE_RESULTS),$(GRADE_TOP_SDC))
build/flat/1g2/flat_ss.rpt: $(GRADE_FLAT_INPUTS)
	$(call flat_timing,$(SLOW_LIBS) $(SRAM_LIBS),max,$@,$(GRADE_TOP_RESULTS),$(GRADE_LANE_RESULTS),$(GRADE_TOP_SDC))

build/flat/1g2/flat_ff.rpt: $(GRADE_FLAT_INPUTS)
	$(call flat_timing,$(FAST_LIBS) $(SRAM_LIBS),min,$@,$(GRADE_TOP_RESULTS),$(GRADE_LANE_RESULTS),$(GRADE_TOP_SDC))

# revision B
REVB_FLAT_INPUTS := $(call flat_inputs,$(REVB_TOP_RESULTS),$(REVB_LANE_RESULTS),$(REVB_TOP_SDC))
build/flat/revb/flat_ss.rpt: $(REVB_FLAT_INPUTS)
	$(call flat_timing,$(SLOW_LIBS) $(SRAM_LIBS),max,$@,$(REVB_TOP_RESULTS),$(REVB_LANE_RESULTS),$(REVB_TOP_SDC))

build/flat/revb/flat_ff.rpt: $(REVB_FLAT_INPUTS)
	$(call flat_timing,$(FAST_LIBS) $(SRAM_LIBS),min,$@,$(REVB_TOP_RESULTS),$(REVB_LANE_RESULTS),$(REVB_TOP_SDC))

REVB2_FLAT_INPUTS := $(call flat_inputs,$(REVB2_TOP_RESULTS),$(REVB_LANE_RESULTS),$(REVB2_TOP_SDC))
build/flat/revb2/flat_ss.rpt: $(REVB2_FLAT_INPUTS)
	$(call flat_timing,$(SLOW_LIBS) $(SRAM_LIBS),max,$@,$(REVB2_TOP_RESULTS),$(REVB_LANE_RESULTS),$(REVB2_TOP_SDC))

build/flat/revb2/flat_ff.rpt: $(REVB2_FLAT_INPUTS)
	$(call flat_timing,$(FAST_LIBS) $(SRAM_LIBS),min,$@,$(REVB2_TOP_RESULTS),$(REVB_LANE_RESULTS),$(REVB2_TOP_SDC))

GRADEB_FLAT_INPUTS := $(call flat_inputs,$(GRADEB_TOP_RESULTS),$(GRADE_LANE_RESULTS),$(GRADEB_TOP_SDC))
build/flat/1g2b/flat_ss.rpt: $(GRADEB_FLAT_INPUTS)
	$(call flat_timing,$(SLOW_LIBS) $(SRAM_LIBS),max,$@,$(GRADEB_TOP_RESULTS),$(GRADE_LANE_RESULTS),$(GRADEB_TOP_SDC))

build/flat/1g2b/flat_ff.rpt: $(GRADEB_FLAT_INPUTS)
	$(call flat_timing,$(FAST_LIBS) $(SRAM_LIBS),min,$@,$(GRADEB_TOP_RESULTS),$(GRADE_LANE_RESULTS),$(GRADEB_TOP_SDC))

.PHONY: flat-timing-placed
flat-timing-placed: $(TOP_DEF) $(LANE_DEF)
	LIB_FILES='$(SLOW_LIBS) $(SRAM_LIBS)' PARASITICS=none SDC=$(TOP_SDC) \
	TOP_NETLIST=$(TOP_RESULTS)/3_3_place_gp.v LANE_NETLIST=$(LANE_RESULTS)/3_3_place_gp.v \
	  $(PNR) -exit -threads 4 scripts/flat_timing.tcl

# Release 1.1: the patched RTL's synthesis, which equivalence and the
# SRAM gates' names follow, and the ECO on release 1.0's routed top as a
# flow variant of its own. The ECO script writes the filled database that
# the flow's final report and GDS steps take from there.
$(ECO_NETLIST): $(ECO_TOP_RTL) $(TOP_SDC) tools/synth.tcl $(LANE_ABSTRACT)/rawenc_lane_ss.lib
	$(call synthesize,rawenc,$(TOP_SDC),$(ECO_TOP_RTL),$(@D),rawenc_lane,$(SRAM_LIBS) $(LANE_ABSTRACT)/rawenc_lane_ss.lib)

ECO_LOGS := build/flow/top/logs/asap7/rawenc/eco
ECO_SCRIPTS := flow/scripts/sram_gate_eco.tcl tools/eco_repair.tcl
ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco

$(ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/5_route.sdc $(ECO_NETLIST) $(ECO_SCRIPTS) $(TOP_SDC)
	mkdir -p $(@D) $(ECO_LOGS)
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	SLOW_LIB_FILES='$(TOP_TIMING_LIBS)' FAST_LIB_FILES='$(TOP_FAST_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	ODB_IN=$(TOP_RESULTS)/6_final.odb ODB_OUT=$@.tmp ECO_REPAIR_TCL=tools/eco_repair.tcl LEVEL_SDC=$(TOP_SDC) NETLIST=$(ECO_NETLIST) REPORT_DIR=$(ECO_LOGS) \
	  $(PNR_RUN) flow/scripts/sram_gate_eco.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 || (tail -30 $(ECO_LOGS)/6_0_eco.log; exit 1)
	$(call route_clean,$(ECO_LOGS)/6_0_eco.log)
	grep -h '^ECO [agr]' $(ECO_LOGS)/6_0_eco.log
	mv $@.tmp $@

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v &: $(ECO_RESULTS)/6_1_fill.odb flow/scripts/upper_layer_rc.tcl
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.gds
	$(ECO_ORFS) do-gds

$(ECO_RESULTS)/6_final_ss.rpt: $(ECO_RESULTS)/6_final.odb flow/scripts/report_timing.tcl
	$(call stage_timing,$<,$(TOP_SDC),$(TOP_TIMING_LIBS),$(TOP_LOOPS),$@,extracted,max)

$(ECO_RESULTS)/6_final_ff.rpt: $(ECO_RESULTS)/6_final.odb flow/scripts/report_timing.tcl
	$(call stage_timing,$<,$(TOP_SDC),$(TOP_FAST_LIBS),$(TOP_LOOPS),$@,extracted,min)

$(foreach release,$(RELEASES),$(eval $(call top_view_rules,$(release))))
