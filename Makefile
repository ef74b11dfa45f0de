# RAW encoder synthesis, layout and checks (tool calls in tools/flow.mk)

SHELL := /bin/bash
.DELETE_ON_ERROR:

# lane tile
LANE_UNITS := coder coefstore colpass control dct8 estimator length packer quant rice rowpass transpose zigzag
LANE_RTL := rtl/rawenc_lane.v $(LANE_UNITS:%=rtl/lane_%.v) rtl/clock_gate.v
LANE_SDC := constraints/rawenc_lane_func.sdc
LANE_NETLIST := build/synth/lane/rawenc_lane.v

# top, with the lane as a black box
TOP_RTL := $(filter-out $(LANE_UNITS:%=rtl/lane_%.v),$(sort $(wildcard rtl/*.v)))
TOP_SDC := constraints/rawenc_func.sdc
TOP_NETLIST := build/synth/top/rawenc.v

include tools/flow.mk

.PHONY: synth-lane floorplan-lane place-lane legalize-lane abstract-lane
.PHONY: synth-top floorplan-top place-top legalize-top cts-lane route-lane gds-lane cts-top route-top gds-top
.PHONY: check-floorplan-lane check-floorplan-top check-floorplan-bad ci-flow ci

synth-lane: $(LANE_NETLIST)
floorplan-lane: $(LANE_RESULTS)/2_floorplan.odb
place-lane: $(LANE_RESULTS)/3_3_place_gp_timing.rpt
legalize-lane: $(LANE_RESULTS)/3_place_timing.rpt
abstract-lane: $(LANE_VIEWS)

synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_3_place_gp_timing.rpt
legalize-top: $(TOP_RESULTS)/3_place_timing.rpt

cts-lane route-lane gds-lane cts-top route-top gds-top:
	@echo "$@: not written yet"; exit 1

# floorplan and scan targets of a placed level
check_floorplan = LEVEL=$(1) DEF=$(2) CONFIG=flow/$(1)/config.mk LEF_FILES='$(3)' \
	openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

check-floorplan-lane: $(LANE_DEF)
	$(call check_floorplan,lane,$(LANE_DEF),$(CELL_LEFS))

check-floorplan-top: $(TOP_LEGAL_DEF)
	$(call check_floorplan,top,$(TOP_LEGAL_DEF),$(CELL_LEFS) $(SRAM_LEFS) $(LANE_ABSTRACT)/rawenc_lane.lef)

# A copy of the placed lane with one pin on the north edge and one chain
# cut, which the check must refuse.
check-floorplan-bad: $(LANE_DEF)
	mkdir -p build/check
	python3 scripts/break_placed_def.py $(LANE_DEF) build/check/lane_bad.def
	! $(call check_floorplan,lane,build/check/lane_bad.def,$(CELL_LEFS))

# Lane through global placement, its checks, the equivalence check of the
# placed netlist and the early sign-off run.
ci-flow: build/ci/lane/checks.log build/equivalence/lane/report.json $(LANE_RESULTS)/3_3_place_gp_timing.rpt
	$(MAKE) --no-print-directory check-floorplan-lane
	signoff run signoff/rawenc_lane.toml --early $(LANE_DEF)

# Every landing: the sign-off command's quick groups at both levels, the
# lane's flow above, and the top placed on the lane's abstract for its own
# early run and floorplan check.
ci: ci-flow build/ci/top/checks.log
	python3 model/rawenc_model.py --selftest
	signoff run signoff/rawenc_lane.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci_lane
	signoff run signoff/rawenc.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci_top
	$(MAKE) --no-print-directory round-trip reset-xcheck check-floorplan-bad
	$(MAKE) --no-print-directory check-floorplan-top
	signoff run signoff/rawenc.toml --early $(TOP_DEF)
