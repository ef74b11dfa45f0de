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

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
PNR_RUN = $(PNR) -exit -threads $(THREADS)

# Messages that fail a placed level: names in the constraints that match
# nothing, and the timer's warnings of check_setup.
UNMATCHED := STA-03[4-6][0-9]\] .* not found|STA-047[0-9]\] .* does nothing
SETUP_WARNINGS := ^Warning: There (is|are) [0-9]+

# synthesis: $(call synthesize,DESIGN,SDC,RTL,OUT,BLACKBOXES,MACRO_LIBS)
define synthesize
	mkdir -p $(4)
	DESIGN=$(1) SDC=$(2) RTL_FILES='$(3)' OUT=$(4) BLACKBOXES='$(5)' MACRO_LIBS='$(6)' \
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

# lane
LANE_RESULTS := $(call orfs_results,lane,rawenc_lane)
LANE_DEF := $(LANE_RESULTS)/3_3_place_gp.def
LANE_ORFS = $(ORFS) DESIGN_CONFIG=flow/lane/config.mk SYNTH_NETLIST_FILES=$(abspath $(LANE_NETLIST)) VERILOG_FILES='$(LANE_RTL)'

$(LANE_NETLIST): $(LANE_RTL) $(LANE_SDC) tools/synth.tcl
	$(call synthesize,rawenc_lane,$(LANE_SDC),$(LANE_RTL),$(@D))

$(LANE_RESULTS)/1_synth.odb: $(LANE_NETLIST) $(LANE_SDC)
	mkdir -p $(@D)
	cp $(LANE_NETLIST) $(@D)/1_2_yosys.v
	cp $(LANE_SDC) $(@D)/1_2_yosys.sdc
	$(LANE_ORFS) do-1_synth

LANE_FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,tile_size.tcl lane_pins.tcl scan_swap.tcl lane_pdn.tcl)
LANE_PLACE_SCRIPTS := $(addprefix flow/scripts/,scan_stitch.tcl placed_report.tcl)

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb flow/lane/config.mk $(LANE_FLOORPLAN_SCRIPTS)
	$(LANE_ORFS) do-floorplan

$(LANE_RESULTS)/3_3_place_gp.odb $(LANE_DEF) &: $(LANE_RESULTS)/2_floorplan.odb $(LANE_PLACE_SCRIPTS)
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/3_3_place_gp.odb flow/scripts/scan_enable_tree.tcl
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# slow-corner timing of a placed level: $(call placed_timing,ODB,SDC,LIBS,LOOPS,REPORT)
define placed_timing
	LIB_FILES='$(3)' ODB=$(1) SDC=$(2) LOOPS='$(4)' REPORT=$(5) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/scripts/report_timing.tcl > $(5:.rpt=.log) 2>&1 || (tail -20 $(5:.rpt=.log); exit 1)
	head -3 $(5)
endef

LANE_LOOPS := packer u_packer.fill* {u_packer.fill* u_packer.word*}
TOP_LOOPS := fullness u_rate.fullness* u_rate.fullness*

$(LANE_RESULTS)/3_3_place_gp_timing.rpt: $(LANE_RESULTS)/3_3_place_gp.odb flow/scripts/report_timing.tcl
	$(call placed_timing,$<,$(LANE_SDC),$(SLOW_LIBS),$(LANE_LOOPS),$@)

$(LANE_RESULTS)/3_place_timing.rpt: $(LANE_RESULTS)/3_place.odb flow/scripts/report_timing.tcl
	$(call placed_timing,$<,$(LANE_SDC),$(SLOW_LIBS),$(LANE_LOOPS),$@)

build/ci/lane/checks.log: $(LANE_DEF) $(LANE_SDC) flow/scripts/ci_checks.tcl
	$(call placed_checks,$(LANE_DEF),$(LANE_SDC),$(CELL_LEFS),$(SLOW_LIBS),$@)

build/equivalence/lane/report.json: $(LANE_RESULTS)/3_3_place_gp.odb tools/equivalence.sh
	LIB_FILES='$(SLOW_LIBS)' tools/equivalence.sh rawenc_lane $(LANE_RESULTS)/3_3_place_gp.v \
	  $(dir $(LANE_NETLIST))stages $(@D) $(LANE_RTL)

# Lane abstract for the top, from the placed tile: the LEF, and Liberty at
# each corner in a session of its own.
LANE_ABSTRACT := build/views
$(LANE_ABSTRACT)/rawenc_lane.sdc: $(LANE_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# $(call lane_view,CORNER,LIBS,EXTRA)
define lane_view
	LEF_FILES='$(CELL_LEFS)' LIB_FILES='$(2)' DEF=$(LANE_DEF) SDC=$(LANE_ABSTRACT)/rawenc_lane.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(1) LIB_OUT=$(LANE_ABSTRACT)/rawenc_lane_$(1).lib $(3) \
	  $(PNR_RUN) flow/scripts/block_views.tcl > $(LANE_ABSTRACT)/rawenc_lane_$(1).log 2>&1 \
	  || (tail -20 $(LANE_ABSTRACT)/rawenc_lane_$(1).log; exit 1)
endef

$(LANE_ABSTRACT)/rawenc_lane.lef $(LANE_ABSTRACT)/rawenc_lane_ss.lib &: $(LANE_DEF) $(LANE_ABSTRACT)/rawenc_lane.sdc flow/scripts/block_views.tcl
	$(call lane_view,ss,$(SLOW_LIBS),LEF_OUT=$(LANE_ABSTRACT)/rawenc_lane.lef)

$(LANE_ABSTRACT)/rawenc_lane_tt.lib: $(LANE_DEF) $(LANE_ABSTRACT)/rawenc_lane.sdc flow/scripts/block_views.tcl
	$(call lane_view,tt,$(TYPICAL_LIBS))

$(LANE_ABSTRACT)/rawenc_lane_ff.lib: $(LANE_DEF) $(LANE_ABSTRACT)/rawenc_lane.sdc flow/scripts/block_views.tcl
	$(call lane_view,ff,$(FAST_LIBS))

LANE_VIEWS := $(LANE_ABSTRACT)/rawenc_lane.lef $(foreach corner,ss tt ff,$(LANE_ABSTRACT)/rawenc_lane_$(corner).lib)

# top
TOP_RESULTS := $(call orfs_results,top,rawenc)
TOP_DEF := $(TOP_RESULTS)/3_3_place_gp.def
TOP_ORFS = $(ORFS) DESIGN_CONFIG=flow/top/config.mk SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) VERILOG_FILES='$(TOP_RTL)'

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(LANE_ABSTRACT)/rawenc_lane_ss.lib
	$(call synthesize,rawenc,$(TOP_SDC),$(TOP_RTL),$(@D),rawenc_lane,$(SRAM_LIBS) $(LANE_ABSTRACT)/rawenc_lane_ss.lib)

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_SDC) $(LANE_VIEWS)
	mkdir -p $(@D)
	cp $(TOP_NETLIST) $(@D)/1_2_yosys.v
	cp $(TOP_SDC) $(@D)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,top_size.tcl top_plan.tcl top_floorplan.tcl top_pins.tcl top_macros.tcl scan_swap.tcl top_pdn.tcl)
TOP_PLACE_SCRIPTS := $(addprefix flow/scripts/,scan_stitch.tcl placed_report.tcl)

# The macros are placed with the pins in the first floorplan step. The
# flow's macro placer is left out: it stops at MPL-0005 on the tiles even
# where place_macro has put them on the track grid.
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb flow/top/config.mk $(TOP_FLOORPLAN_SCRIPTS)
	$(TOP_ORFS) do-2_1_floorplan
	cp $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(TOP_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(TOP_RESULTS)/3_3_place_gp.odb $(TOP_DEF) &: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_SCRIPTS)
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

TOP_LEGAL_DEF := $(TOP_RESULTS)/3_5_place_dp.def
$(TOP_RESULTS)/3_place.odb $(TOP_LEGAL_DEF) &: $(TOP_RESULTS)/3_3_place_gp.odb flow/scripts/scan_enable_tree.tcl flow/scripts/legal_def.tcl
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

TOP_TIMING_LIBS := $(SLOW_LIBS) $(SRAM_LIBS) $(LANE_ABSTRACT)/rawenc_lane_ss.lib

$(TOP_RESULTS)/3_3_place_gp_timing.rpt: $(TOP_RESULTS)/3_3_place_gp.odb flow/scripts/report_timing.tcl
	$(call placed_timing,$<,$(TOP_SDC),$(TOP_TIMING_LIBS),$(TOP_LOOPS),$@)

$(TOP_RESULTS)/3_place_timing.rpt: $(TOP_RESULTS)/3_place.odb flow/scripts/report_timing.tcl
	$(call placed_timing,$<,$(TOP_SDC),$(TOP_TIMING_LIBS),$(TOP_LOOPS),$@)

build/ci/top/checks.log: $(TOP_DEF) $(TOP_SDC) flow/scripts/ci_checks.tcl
	$(call placed_checks,$(TOP_DEF),$(TOP_SDC),$(CELL_LEFS) $(SRAM_LEFS) $(LANE_ABSTRACT)/rawenc_lane.lef,$(SLOW_LIBS) $(SRAM_LIBS) $(LANE_ABSTRACT)/rawenc_lane_ss.lib,$@)

# own simulation checks: the four-state simulator and Verilator
SIM4 := poppy sim --threads 1 --build-threads 2
VERILATOR := verilator --binary --timing

.PHONY: round-trip reset-xcheck
round-trip:
	SIM4='$(SIM4)' scripts/round_trip.sh
	VERILATOR='$(VERILATOR)' scripts/round_trip.sh --two-state

reset-xcheck:
	SIM4='$(SIM4)' scripts/reset_xcheck.sh
