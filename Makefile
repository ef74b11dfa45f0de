# RAW encoder synthesis, layout and checks (tool calls in tools/flow.mk)

SHELL := /bin/bash
.DELETE_ON_ERROR:

# lane tile
LANE_UNITS := coder coefstore colpass control dct8 estimator length packer quant rice rowpass transpose zigzag
LANE_RTL := rtl/rawenc_lane.v $(LANE_UNITS:%=rtl/lane_%.v) rtl/clock_gate.v
LANE_SDC := constraints/rawenc_lane_func.sdc
LANE_NETLIST := build/synth/lane/rawenc_lane.v
LANE_UNITS_NETLIST := build/synth/lane_units/rawenc_lane.v

# the 1.2 GHz grade's lane, from the same RTL
GRADE_LANE_SDC := constraints/rawenc_lane_1g2_func.sdc
GRADE_LANE_NETLIST := build/synth/lane_1g2/rawenc_lane.v

# revision B's lane, synthesized as released
REVB_LANE_SDC := constraints/rawenc_lane_revb_func.sdc
REVB_LANE_NETLIST := build/synth/lane_revb/rawenc_lane.v

# top, with the lane as a black box
TOP_RTL := $(filter-out $(LANE_UNITS:%=rtl/lane_%.v),$(sort $(wildcard rtl/*.v)))
TOP_SDC := constraints/rawenc_func.sdc
TOP_NETLIST := build/synth/top/rawenc.v
TOP_UNITS_NETLIST := build/synth/top_units/rawenc.v


# Release 1.1 adds SRAM clock gates as an ECO on release 1.0's routed top.
# rtl/ stays as released: the change is a patch, applied to a copy here,
# and the ECO's design file names that copy and the SRAM models that check
# the clock gates, which the bench's builds switch on.
ECO_PATCH := eco/sram_clock_gate.patch
ECO_RTL_DIR := build/eco/rtl
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_RTL))
ECO_DESIGN := build/eco/design.json
ECO_NETLIST := build/synth/top_eco/rawenc.v
ECO_RESULTS := build/flow/top/results/asap7/rawenc/eco

# The 1.2 GHz grade's top: release 1.1's patched RTL, laid out anew
GRADE_TOP_SDC := constraints/rawenc_1g2_func.sdc
GRADE_TOP_NETLIST := build/synth/top_1g2/rawenc.v
GRADE_TOP_RTL = $(ECO_TOP_RTL)

# Revision B's top: release 1.1's patched RTL at 889 ps, laid out anew
REVB_TOP_SDC := $(TOP_SDC)
REVB_TOP_NETLIST := build/synth/top_revb/rawenc.v
REVB_TOP_RTL = $(ECO_TOP_RTL)

# Revision B1: a change of metal alone on revision B's routed top that puts
# the slice number into header word 1. Its RTL is release 1.1's patched RTL
# with one more patch, applied to a copy here.
REVB1_PATCH := eco/slice_number.patch
REVB1_RTL_DIR := build/revb1/rtl
REVB1_TOP_RTL := $(patsubst rtl/%,$(REVB1_RTL_DIR)/%,$(TOP_RTL))
REVB1_DESIGN := build/revb1/design.json

# Revision B2: revision B1's RTL with the register ring's reset mended
# (one more patch on a copy), its top laid out anew on revision B's lane.
# The grade's second top (1G2B) takes the same patch on release 1.1's RTL
# and is laid out anew at 833 ps on the grade's lane.
RING_PATCH := eco/ring_reset.patch
REVB2_RTL_DIR := build/revb2/rtl
REVB2_TOP_RTL := $(patsubst rtl/%,$(REVB2_RTL_DIR)/%,$(TOP_RTL))
REVB2_TOP_SDC := $(TOP_SDC)
REVB2_TOP_NETLIST := build/synth/top_revb2/rawenc.v
GRADEB_RTL_DIR := build/1g2b/rtl
GRADEB_TOP_RTL := $(patsubst rtl/%,$(GRADEB_RTL_DIR)/%,$(TOP_RTL))
GRADEB_TOP_SDC := $(GRADE_TOP_SDC)
GRADEB_TOP_NETLIST := build/synth/top_1g2b/rawenc.v

include tools/flow.mk
include tools/mutants.mk
include $(sort $(wildcard mk/*.mk))
include tools/views_sta.mk

.PHONY: synth-lane floorplan-lane place-lane legalize-lane abstract-lane
.PHONY: synth-top floorplan-top place-top legalize-top
.PHONY: cts-lane route-lane gds-lane lane cts-top route-top gds-top top views signoff pictures excerpts
.PHONY: check-floorplan-lane check-floorplan-top check-floorplan-bad ci-flow ci-top-flow ci
.PHONY: views-check views-check-bad eco-rtl eco-check-bad

synth-lane: $(LANE_NETLIST)
floorplan-lane: $(LANE_RESULTS)/2_floorplan.odb
place-lane: $(LANE_RESULTS)/3_3_place_gp_timing.rpt
legalize-lane: $(LANE_RESULTS)/3_place_timing.rpt
abstract-lane: $(LANE_VIEWS)

synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_3_place_gp_timing.rpt
legalize-top: $(TOP_RESULTS)/3_place_timing.rpt

# Each stage keeps its database and timing report. A level's global route
# is judged for overflow before detailed routing starts.
cts-lane: $(LANE_RESULTS)/4_cts_timing.rpt
route-lane: $(LANE_RESULTS)/5_1_grt_timing.rpt $(LANE_RESULTS)/5_route.odb
gds-lane: $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final_ss.rpt $(LANE_RESULTS)/6_final_ff.rpt
lane: gds-lane $(LANE_VIEWS)

# The 1.2 GHz grade: its lane with the views for its top, and its top,
# which flat timing at 833 ps judges each time it is laid out.
.PHONY: lane-1g2 top-1g2 lane-revb top-revb
lane-1g2: $(GRADE_LANE_RESULTS)/6_final.gds $(GRADE_LANE_RESULTS)/6_final_ss.rpt $(GRADE_LANE_RESULTS)/6_final_ff.rpt $(GRADE_LANE_VIEWS)
top-1g2: $(GRADE_TOP_RESULTS)/6_final.gds $(GRADE_TOP_RESULTS)/6_final_ss.rpt $(GRADE_TOP_RESULTS)/6_final_ff.rpt \
	build/flat/1g2/flat_ss.rpt build/flat/1g2/flat_ff.rpt

# Revision B at 889 ps, its top judged by flat timing each time
lane-revb: $(REVB_LANE_RESULTS)/6_final.gds $(REVB_LANE_RESULTS)/6_final_ss.rpt $(REVB_LANE_RESULTS)/6_final_ff.rpt $(REVB_LANE_VIEWS)
top-revb: $(REVB_TOP_RESULTS)/6_final.gds $(REVB_TOP_RESULTS)/6_final_ss.rpt $(REVB_TOP_RESULTS)/6_final_ff.rpt \
	build/flat/revb/flat_ss.rpt build/flat/revb/flat_ff.rpt

# Revision B2 and the grade's second top, each judged by flat timing at its
# period each time it is laid out
.PHONY: top-revb2 top-1g2b
top-revb2: $(REVB2_TOP_RESULTS)/6_final.gds $(REVB2_TOP_RESULTS)/6_final_ss.rpt $(REVB2_TOP_RESULTS)/6_final_ff.rpt \
	build/flat/revb2/flat_ss.rpt build/flat/revb2/flat_ff.rpt
top-1g2b: $(GRADEB_TOP_RESULTS)/6_final.gds $(GRADEB_TOP_RESULTS)/6_final_ss.rpt $(GRADEB_TOP_RESULTS)/6_final_ff.rpt \
	build/flat/1g2b/flat_ss.rpt build/flat/1g2b/flat_ff.rpt

cts-top: $(TOP_RESULTS)/4_cts_timing.rpt
route-top: $(TOP_RESULTS)/5_1_grt_timing.rpt $(TOP_RESULTS)/5_route.odb
gds-top: $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final_ss.rpt $(TOP_RESULTS)/6_final_ff.rpt
top: gds-top

# release 1.1, the SRAM clock gates on release 1.0's routed top
.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final_ss.rpt $(ECO_RESULTS)/6_final_ff.rpt

# Hand-off views: the lane's for the top, and the top's for integration,
# read back once they are written. Each release of the top has its own
# set, release 1.0 (TOP, the flow's base variant) in build/views and
# release 1.1 (ECO) in build/views/eco, and its variables carry its prefix.
TOP_VIEW_CHECK := build/check/views
ECO_VIEW_CHECK := build/check/views/eco
GRADE_TOP_VIEW_CHECK := build/check/views/1g2
REVB_TOP_VIEW_CHECK := build/check/views/revb
REVB2_TOP_VIEW_CHECK := build/check/views/revb2
GRADEB_TOP_VIEW_CHECK := build/check/views/1g2b

# The tiles, constraints and flow settings of each release. The grade has
# its own lane, whose netlist and extraction go beside its views.
TOP_LANE_VIEWS_DIR := $(LANE_ABSTRACT)
ECO_LANE_VIEWS_DIR := $(LANE_ABSTRACT)
GRADE_TOP_LANE_VIEWS_DIR := $(GRADE_LANE_ABSTRACT)
REVB_TOP_LANE_VIEWS_DIR := $(REVB_LANE_ABSTRACT)
REVB2_TOP_LANE_VIEWS_DIR := $(REVB_LANE_ABSTRACT)
GRADEB_TOP_LANE_VIEWS_DIR := $(GRADE_LANE_ABSTRACT)
TOP_SDC_STEM := constraints/rawenc
ECO_SDC_STEM := constraints/rawenc
GRADE_TOP_SDC_STEM := constraints/rawenc_1g2
REVB_TOP_SDC_STEM := constraints/rawenc
REVB2_TOP_SDC_STEM := constraints/rawenc
GRADEB_TOP_SDC_STEM := constraints/rawenc_1g2
ECO_CONFIG := $(TOP_CONFIG)
TOP_LANE_BUILD := LANE
TOP_PERIOD_PS := 889
ECO_PERIOD_PS := 889
GRADE_TOP_PERIOD_PS := 833
REVB_TOP_PERIOD_PS := 889
REVB2_TOP_PERIOD_PS := 889
GRADEB_TOP_PERIOD_PS := 833
ECO_LANE_BUILD := LANE
GRADE_TOP_LANE_BUILD := GRADE_LANE
REVB_TOP_LANE_BUILD := REVB_LANE
REVB2_TOP_LANE_BUILD := REVB_LANE
GRADEB_TOP_LANE_BUILD := GRADE_LANE

lane_handoff = $($(1)_LANE_VIEWS_DIR)/rawenc_lane.v $($(1)_LANE_VIEWS_DIR)/rawenc_lane.spef
lane_views = $($($(1)_LANE_BUILD)_VIEWS)
handoff = $(foreach view,.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc,$($(1)_VIEWS)$(view))
views: $(foreach release,$(RELEASES),$(call lane_views,$(release)) $(call lane_handoff,$(release)) $(call handoff,$(release))) views-check

# each lane's netlist, and the extraction that its SS view was written from
$(foreach lane,LANE GRADE_LANE REVB_LANE,$(eval $($(lane)_ABSTRACT)/rawenc_lane.v: $($(lane)_RESULTS)/6_final.v ; cp $$< $$@))
$(foreach lane,LANE GRADE_LANE REVB_LANE,$(eval $($(lane)_ABSTRACT)/rawenc_lane.spef: $($(lane)_ABSTRACT)/rawenc_lane_ss.lib ; cp $($(lane)_ABSTRACT)/rawenc_lane_ss.spef $$@))

view_lefs = $(CELL_LEFS) $(SRAM_LEFS) $($(1)_LANE_VIEWS_DIR)/rawenc_lane.lef
view_network = $($(1)_VIEWS).v $($(1)_VIEWS).spef $(call lane_views,$(1))

# Read-back of a release's views: the timer on the hand-off netlist,
# Liberty, SPEF and func constraints, setup at SS and hold at FF.
# $(call views_timing,RELEASE,LIBS,CHECK,LOG)
define views_timing
	mkdir -p $(dir $(4))
	LEF_FILES='$(call view_lefs,$(1))' LIB_FILES='$(2)' CHECK=$(3) NETLIST=$($(1)_VIEWS).v SPEF=$($(1)_VIEWS).spef SDC=$($(1)_VIEWS)_func.sdc \
	  openroad -exit -no_splash -threads $(THREADS) scripts/views_timing.tcl > $(4).tmp 2>&1 || (tail -20 $(4).tmp; exit 1)
	mv $(4).tmp $(4)
endef

# The abstract with supply pins on M9 alone and one obstruction through
# M8, and each mode's constraints, read on the routed top with both
# corners, so that their mean-arrival references are written out as
# register pins.
define handoff_rules
$($(1)_VIEWS).lef: $($(1)_VIEW_WORK)/rawenc_abstract.lef scripts/abstract_lef.py
	python3 scripts/abstract_lef.py $$< $$@

$($(1)_VIEWS)_func.sdc $($(1)_VIEWS)_shift.sdc: $($(1)_VIEWS)_%.sdc: $($(1)_SDC_STEM)_%.sdc $(call view_network,$(1)) scripts/handoff_sdc.tcl
	LEF_FILES='$$(call view_lefs,$(1))' SLOW_LIB_FILES='$$($(1)_TIMING_LIBS)' FAST_LIB_FILES='$$($(1)_FAST_LIBS)' \
	NETLIST=$($(1)_VIEWS).v SPEF=$($(1)_VIEWS).spef SDC=$$< OUT=$$@ \
	  openroad -exit -no_splash -threads $$(THREADS) scripts/handoff_sdc.tcl > $$(@:.sdc=.log) 2>&1 || (tail -20 $$(@:.sdc=.log); exit 1)
	grep -h '^FIGURE' $$(@:.sdc=.log)

$($(1)_VIEW_CHECK)/timing_ss.log: $($(1)_VIEWS)_func.sdc $(call view_network,$(1)) scripts/views_timing.tcl
	$$(call views_timing,$(1),$$($(1)_TIMING_LIBS),max,$$@)

$($(1)_VIEW_CHECK)/timing_ff.log: $($(1)_VIEWS)_func.sdc $(call view_network,$(1)) scripts/views_timing.tcl
	$$(call views_timing,$(1),$$($(1)_FAST_LIBS),min,$$@)
endef

$(foreach release,$(RELEASES),$(eval $(call handoff_rules,$(release))))

# The check script holds a release's views to its flow's final reports,
# the netlist, the GDS and the pin plan.
view_check_inputs = $(call lane_views,$(1)) $(call lane_handoff,$(1)) $(call handoff,$(1)) \
	$($(1)_VIEW_CHECK)/timing_ss.log $($(1)_VIEW_CHECK)/timing_ff.log \
	$($(1)_RESULTS)/6_final_ss.rpt $($(1)_RESULTS)/6_final_ff.rpt scripts/views_check.py
views_check = python3 scripts/views_check.py --views $(patsubst %/rawenc,%,$($(1)_VIEWS)) --lane-views $($(1)_LANE_VIEWS_DIR) \
	--flow-ss $($(1)_RESULTS)/6_final_ss.rpt --flow-ff $($(1)_RESULTS)/6_final_ff.rpt \
	--timing-ss $($(1)_VIEW_CHECK)/timing_ss.log --timing-ff $($(1)_VIEW_CHECK)/timing_ff.log \
	--config $($(1)_CONFIG) --period-ps $($(1)_PERIOD_PS) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt

# Every release is checked even after one has failed.
views-check: $(foreach release,$(RELEASES),$(call view_check_inputs,$(release)))
	status=0; \
	$(foreach release,$(RELEASES),$(call views_check,$(release)) || status=1;) \
	exit $$status

# revision B's views alone, read back
.PHONY: views-revb
views-revb: $(call view_check_inputs,REVB_TOP)
	$(call views_check,REVB_TOP)

# revision B2's and the grade's second top's views alone
.PHONY: views-revb2 views-1g2b
views-revb2: $(call view_check_inputs,REVB2_TOP)
	$(call views_check,REVB2_TOP)

views-1g2b: $(call view_check_inputs,GRADEB_TOP)
	$(call views_check,GRADEB_TOP)

# A copy of release 1.0's LEF with in_valid moved to the north edge, which
# the check must refuse for that pin.
views-check-bad: $(call view_check_inputs,TOP) scripts/break_lef_pin.py
	python3 scripts/break_lef_pin.py $(TOP_VIEWS).lef $(TOP_VIEW_CHECK)/rawenc_bad.lef
	$(call views_check,TOP) --lef $(TOP_VIEW_CHECK)/rawenc_bad.lef > $(TOP_VIEW_CHECK)/bad.log; status=$$?; \
	  cat $(TOP_VIEW_CHECK)/bad.log; \
	  test $$status -ne 0 && grep -q '^FAIL: pins: 1 off their planned edge or layer, in_valid ' $(TOP_VIEW_CHECK)/bad.log

# The patched RTL, rebuilt whenever rtl/ or the patch changes
$(ECO_RTL_DIR)/.patched: $(wildcard rtl/*.v) $(ECO_PATCH)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp rtl/*.v $(ECO_RTL_DIR)/
	patch --quiet --no-backup-if-mismatch -d $(dir $(ECO_RTL_DIR)) -p1 < $(ECO_PATCH)
	touch $@

$(ECO_TOP_RTL): $(ECO_RTL_DIR)/.patched

$(REVB1_RTL_DIR)/.patched: $(ECO_RTL_DIR)/.patched $(REVB1_PATCH)
	rm -rf $(REVB1_RTL_DIR)
	mkdir -p $(REVB1_RTL_DIR)
	cp $(ECO_RTL_DIR)/*.v $(REVB1_RTL_DIR)/
	patch --quiet --no-backup-if-mismatch -d $(dir $(REVB1_RTL_DIR)) -p1 < $(REVB1_PATCH)
	touch $@

$(REVB1_TOP_RTL): $(REVB1_RTL_DIR)/.patched

$(ECO_DESIGN): design.json $(ECO_RTL_DIR)/.patched
	sed -e 's#"rtl/#"$(ECO_RTL_DIR)/#' -e 's#"tb/models/fakeram#"eco/models/fakeram#' \
	  -e 's#^\( *\)"top": "rawenc_tb",#&\n\1"defines": ["SRAM_CLOCK_CHECK"],#' $< > $@

eco-rtl: $(ECO_DESIGN)

# The 1.2 GHz grade's design files: release 1.1's at 833 ps, so that the
# bench runs the workload at the grade's clock. The lane's bench reads
# release 1.1's top and SRAM models with the clock gate check.
GRADE_PERIOD_NS := 0.833
GRADE_LANE_DESIGN := build/1g2/rawenc_lane.json
GRADE_DESIGN := build/1g2/design.json

$(GRADE_LANE_DESIGN): designs/rawenc_lane.json $(ECO_RTL_DIR)/.patched scripts/grade_design.py Makefile
	mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@ --period-ns $(GRADE_PERIOD_NS) --bench-rtl $(ECO_RTL_DIR) \
	  --models eco/models --define SRAM_CLOCK_CHECK --flow-config $(GRADE_LANE_CONFIG) --flow-sdc $(GRADE_LANE_SDC)

$(GRADE_DESIGN): $(ECO_DESIGN) scripts/grade_design.py Makefile
	mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@ --period-ns $(GRADE_PERIOD_NS) \
	  --flow-config $(GRADE_TOP_CONFIG) --flow-sdc $(GRADE_TOP_SDC)

.PHONY: grade-rtl
grade-rtl: $(GRADE_LANE_DESIGN) $(GRADE_DESIGN)

# Revision B's design files: release 1.1's at 889 ps with revision B's flow
# settings. The lane's bench reads release 1.1's top and SRAM models with
# the clock gate check.
REVB_PERIOD_NS := 0.889
REVB_LANE_DESIGN := build/revb/rawenc_lane.json
REVB_DESIGN := build/revb/design.json

$(REVB_LANE_DESIGN): designs/rawenc_lane.json $(ECO_RTL_DIR)/.patched scripts/grade_design.py Makefile
	mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@ --period-ns $(REVB_PERIOD_NS) --bench-rtl $(ECO_RTL_DIR) \
	  --models eco/models --define SRAM_CLOCK_CHECK --flow-config $(REVB_LANE_CONFIG) --flow-sdc $(REVB_LANE_SDC)

$(REVB_DESIGN): $(ECO_DESIGN) scripts/grade_design.py Makefile
	mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@ --period-ns $(REVB_PERIOD_NS) \
	  --flow-config $(REVB_TOP_CONFIG) --flow-sdc $(REVB_TOP_SDC)

.PHONY: revb-rtl
revb-rtl: $(REVB_LANE_DESIGN) $(REVB_DESIGN)

# Two copies of the patched RTL with a broken SRAM clock gate, which the
# SRAM models must refuse: the gate enable tied high, and the enable one
# register late. Each copy runs the shortest bench test with SRAM traffic,
# which must stop on the models' message for the rule that the copy breaks.
ECO_BENCH_FILES := eco/models/fakeram_256x128.v eco/models/fakeram7_128x64.v \
	tb/models/ICGx1_ASAP7_75t_L.v tb/rawenc_tb.sv

build/eco/%/rtl/.patched: $(ECO_RTL_DIR)/.patched tests/eco/%.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(ECO_RTL_DIR)/*.v $(@D)/
	patch --quiet --no-backup-if-mismatch -d $(dir $(@D)) -p1 < tests/eco/$*.patch
	touch $@

build/eco/%/model/bench: build/eco/%/rtl/.patched $(ECO_BENCH_FILES)
	$(VERILATOR) -j 4 --top-module rawenc_tb -Mdir $(@D) -o bench --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DSRAM_CLOCK_CHECK \
	  build/eco/$*/rtl/*.v $(ECO_BENCH_FILES) > build/eco/$*/build.log 2>&1 || (tail -20 build/eco/$*/build.log; exit 1)

# $(call eco_bad_run,VARIANT,MESSAGE)
define eco_bad_run
	! build/eco/$(1)/model/bench +test=dense > build/eco/$(1)/run.log 2>&1
	grep -m1 'u_macro: $(2)' build/eco/$(1)/run.log
endef

ECO_BAD := enable_high enable_late

eco-check-bad: $(ECO_BAD:%=build/eco/%/rtl/.patched) $(ECO_BAD:%=build/eco/%/model/bench)
	$(call eco_bad_run,enable_high,macro clock edge without an access)
	$(call eco_bad_run,enable_late,access without a macro clock edge)

# Port arcs of release 1.1's Liberty views against release 1.0's, by their
# first table value, for the integration notes
.PHONY: views-diff
views-diff: $(TOP_VIEWS)_ss.lib $(TOP_VIEWS)_ff.lib $(ECO_VIEWS)_ss.lib $(ECO_VIEWS)_ff.lib scripts/liberty_arcs.py
	python3 scripts/liberty_arcs.py $(TOP_VIEWS)_ss.lib $(ECO_VIEWS)_ss.lib
	python3 scripts/liberty_arcs.py $(TOP_VIEWS)_ff.lib $(ECO_VIEWS)_ff.lib

# Revision B2's port arcs against revision B's, and the grade's second
# top's against the grade's, with each view's clock insertion, for the
# integration notes
.PHONY: views-diff-revb2 views-diff-1g2b
views-diff-revb2: $(REVB_TOP_VIEWS)_ss.lib $(REVB_TOP_VIEWS)_ff.lib $(REVB2_TOP_VIEWS)_ss.lib $(REVB2_TOP_VIEWS)_ff.lib \
	scripts/liberty_arcs.py scripts/clock_insertion.py
	python3 scripts/liberty_arcs.py $(REVB_TOP_VIEWS)_ss.lib $(REVB2_TOP_VIEWS)_ss.lib
	python3 scripts/liberty_arcs.py $(REVB_TOP_VIEWS)_ff.lib $(REVB2_TOP_VIEWS)_ff.lib
	$(foreach view,$(REVB_TOP_VIEWS) $(REVB2_TOP_VIEWS),$(foreach corner,ss ff,echo '$(view)_$(corner).lib:'; \
	  python3 scripts/clock_insertion.py $(view)_$(corner).lib;))

views-diff-1g2b: $(GRADE_TOP_VIEWS)_ss.lib $(GRADE_TOP_VIEWS)_ff.lib $(GRADEB_TOP_VIEWS)_ss.lib $(GRADEB_TOP_VIEWS)_ff.lib \
	scripts/liberty_arcs.py scripts/clock_insertion.py
	python3 scripts/liberty_arcs.py $(GRADE_TOP_VIEWS)_ss.lib $(GRADEB_TOP_VIEWS)_ss.lib
	python3 scripts/liberty_arcs.py $(GRADE_TOP_VIEWS)_ff.lib $(GRADEB_TOP_VIEWS)_ff.lib
	$(foreach view,$(GRADE_TOP_VIEWS) $(GRADEB_TOP_VIEWS),$(foreach corner,ss ff,echo '$(view)_$(corner).lib:'; \
	  python3 scripts/clock_insertion.py $(view)_$(corner).lib;))

# Revision B's port arcs against release 1.1's, and both views' clock
# insertion, for the integration notes
.PHONY: views-diff-revb
views-diff-revb: $(ECO_VIEWS)_ss.lib $(ECO_VIEWS)_ff.lib $(REVB_TOP_VIEWS)_ss.lib $(REVB_TOP_VIEWS)_ff.lib \
	scripts/liberty_arcs.py scripts/clock_insertion.py
	python3 scripts/liberty_arcs.py $(ECO_VIEWS)_ss.lib $(REVB_TOP_VIEWS)_ss.lib
	python3 scripts/liberty_arcs.py $(ECO_VIEWS)_ff.lib $(REVB_TOP_VIEWS)_ff.lib
	$(foreach view,$(ECO_VIEWS) $(REVB_TOP_VIEWS),$(foreach corner,ss ff,echo '$(view)_$(corner).lib:'; \
	  python3 scripts/clock_insertion.py $(view)_$(corner).lib;))

# Each SRAM's power once gated, predicted from release 1.0's sign-off run
# (its workload activity and instance power)
.PHONY: sram-power
sram-power:
	python3 scripts/sram_power.py build/signoff/rawenc/activity/activity.tcl build/signoff/rawenc/power/instances.tsv

# The 833 ps grade's power, predicted from release 1.1's sign-off runs. The
# SRAM views give their bus pins (addr_in, wd_in) energy at bus level, which
# the timer in the power check drops. A timer session on the run's own
# inputs gives each SRAM's power with the run's views and with copies that
# carry the same energy on every bit, each with the bus pins toggling and
# held still, and the prediction adds the difference.
POWER_RUN ?= build/signoff/rawenc_eco
LANE_POWER_RUN ?= build/signoff/rawenc_lane
GRADE_POWER_GOAL_MW ?= 153.6
LANE_SLVT_PCT ?= 25
TOP_SLVT_PCT ?= 10
PIN_POWER := build/power/$(notdir $(POWER_RUN))

# the run keeps its own copies of the macro views beside its power script
POWER_RUN_VIEWS = $(wildcard $(POWER_RUN)/power/*.lib)

$(PIN_POWER)/views/.made: scripts/sram_bit_views.py $(POWER_RUN)/report.json
	python3 scripts/sram_bit_views.py $(@D) $(POWER_RUN_VIEWS)
	touch $@

# $(call pin_power,VIEWS,TABLE)
define pin_power
	mkdir -p $(dir $(2))
	RUN=$(POWER_RUN) LIB_FILES='$(TYPICAL_LIBS)' MACRO_LIBS="$(1)" OUT=$(2) \
	  openroad -exit -no_splash -no_init -threads 4 scripts/sram_pin_power.tcl > $(2:.tsv=.log) 2>&1 || (tail -20 $(2:.tsv=.log); exit 1)
	grep -q '^sram_pin_power: ' $(2:.tsv=.log) || (tail -20 $(2:.tsv=.log); exit 1)
endef

$(PIN_POWER)/pins_run.tsv: scripts/sram_pin_power.tcl $(POWER_RUN)/report.json
	$(call pin_power,$(POWER_RUN_VIEWS),$@)

$(PIN_POWER)/pins_bits.tsv: scripts/sram_pin_power.tcl $(PIN_POWER)/views/.made
	$(call pin_power,$$(echo $(PIN_POWER)/views/*.lib),$@)

.PHONY: sram-pin-power power-predict power-predict-bad
sram-pin-power: $(PIN_POWER)/pins_run.tsv $(PIN_POWER)/pins_bits.tsv
	tail -n 1 $(PIN_POWER)/pins_run.log $(PIN_POWER)/pins_bits.log

power_predict = python3 scripts/power_predict.py --top-run $(POWER_RUN) --lane-run $(LANE_POWER_RUN) \
	--cell-libs $(TYPICAL_LIBS) --sram-lib $(SRAM_LIBS) --period-ns $(GRADE_PERIOD_NS) --goal-mw $(GRADE_POWER_GOAL_MW) \
	--lane-slvt $(LANE_SLVT_PCT) --top-slvt $(TOP_SLVT_PCT) --pins-run $(PIN_POWER)/pins_run.tsv

power-predict: sram-pin-power
	$(power_predict) --pins-bits $(PIN_POWER)/pins_bits.tsv

# With the run's own table in place of the per-bit one, no bus-pin energy
# appears in the timer, and the check against the views must fail.
power-predict-bad: $(PIN_POWER)/pins_run.tsv
	! $(power_predict) --pins-bits $(PIN_POWER)/pins_run.tsv

# The check must stay silent while test_mode opens the gates. A bench arms
# it in reset and then holds test_mode high while no SRAM is accessed, and
# a copy of the models without the hold-off must fail that bench.
ECO_TEST_MODE_FILES := $(ECO_RTL_DIR)/.patched tb/models/ICGx1_ASAP7_75t_L.v tests/eco/test_mode_tb.sv

build/eco/test_mode_bad/models/.made: eco/models/fakeram_256x128.v eco/models/fakeram7_128x64.v
	mkdir -p $(@D)
	for model in $^; do sed "s/core_test_mode === 1'b0/1'b1/g" $$model > $(@D)/$$(basename $$model); done
	! grep -q core_test_mode.*=== $(@D)/*.v
	touch $@

# $(call test_mode_bench,FOLDER,MODELS)
define test_mode_bench
	$(VERILATOR) -j 4 --top-module test_mode_tb -Mdir $(1)/model -o bench --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DSRAM_CLOCK_CHECK $(ECO_RTL_DIR)/*.v tb/models/ICGx1_ASAP7_75t_L.v $(2) tests/eco/test_mode_tb.sv \
	  > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

build/eco/test_mode/model/bench: $(ECO_TEST_MODE_FILES) eco/models/fakeram_256x128.v eco/models/fakeram7_128x64.v
	mkdir -p build/eco/test_mode
	$(call test_mode_bench,build/eco/test_mode,eco/models/fakeram_256x128.v eco/models/fakeram7_128x64.v)

build/eco/test_mode_bad/model/bench: $(ECO_TEST_MODE_FILES) build/eco/test_mode_bad/models/.made
	$(call test_mode_bench,build/eco/test_mode_bad,build/eco/test_mode_bad/models/*.v)

.PHONY: eco-check-test-mode
eco-check-test-mode: build/eco/test_mode/model/bench build/eco/test_mode_bad/model/bench
	build/eco/test_mode/model/bench > build/eco/test_mode/run.log 2>&1 || (tail -5 build/eco/test_mode/run.log; exit 1)
	grep '^TEST_MODE PASS' build/eco/test_mode/run.log
	! build/eco/test_mode_bad/model/bench > build/eco/test_mode_bad/run.log 2>&1
	grep -m1 'u_macro: macro clock edge without an access' build/eco/test_mode_bad/run.log

# Every level from a clean checkout to GDS, ECOs included, the sign-off
# of each configuration and the project's own checks, side by side within
# a budget of RELEASE_CORES and RELEASE_MEMORY_GB. The release table pins
# each run's threads and memory and names the runs that it waits for. The
# builds go one at a time, and each lane is signed off before its tops.
# Every run goes ahead after another has failed, except those whose build
# failed, and the target then fails. build/signoff/release_schedule.tsv
# records when each run started and ended, and its verdict.
# SIGNOFF_FLAGS=--release runs the release bars.
SIGNOFF_FLAGS ?=
signoff: scripts/release_runs.py $(RELEASE_TABLE)
	$(release_runs) run $(RELEASE_TABLE) --cores $(RELEASE_CORES) --memory-gb $(RELEASE_MEMORY_GB) \
	  $(call release_flags,$(SIGNOFF_FLAGS)) --record build/signoff/release_schedule.tsv --logs build/signoff/release_logs

# own checks on the final netlists
.PHONY: flat-timing vt-share scan-shift-lane scan-shift-top scan-shift-bad
flat-timing: build/flat/flat_ss.rpt build/flat/flat_ff.rpt

vt-share: $(LANE_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v
	tclsh scripts/vt_share.tcl $(LANE_RESULTS)/6_final.v
	tclsh scripts/vt_share.tcl $(TOP_RESULTS)/6_final.v

scan_shift = VERILATOR='$(VERILATOR)' LIB_FILES='$(SLOW_LIBS)' scripts/scan_shift.sh

scan-shift-lane: $(LANE_RESULTS)/6_final.v
	$(scan_shift) lane $<

scan-shift-top: $(TOP_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.v
	$(scan_shift) top $^

# the same checks on release 1.1: its netlist, and its patched RTL with the
# SRAM models that check the clock gates
.PHONY: reset-xcheck-eco flat-timing-eco vt-share-eco scan-shift-eco
reset-xcheck-eco: $(ECO_RTL_DIR)/.patched
	RTL='$(ECO_RTL_DIR)/*.v' MODELS='tb/models/ICGx1_ASAP7_75t_L.v eco/models/*.v' DEFINES=SRAM_CLOCK_CHECK OUT=build/probe/reset_xcheck_eco \
	  SIM4='$(SIM4)' scripts/reset_xcheck.sh

flat-timing-eco: build/flat/eco/flat_ss.rpt build/flat/eco/flat_ff.rpt

vt-share-eco: $(ECO_RESULTS)/6_final.v
	tclsh scripts/vt_share.tcl $<

# The SRAM models with their clock gate check build into this run too. It
# holds rst_n high, so the check never arms here.
scan-shift-eco: $(ECO_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.v
	OUT=build/scan/eco SRAM_MODELS='eco/models/fakeram*.v' SIM_DEFINES=-DSRAM_CLOCK_CHECK $(scan_shift) top $^

# The same checks on the 1.2 GHz grade: its netlists, flat timing at
# 833 ps, and release 1.1's RTL with the SRAM models that check the clock
# gates, its benches at 833 ps.
.PHONY: checks-1g2 flat-timing-1g2 vt-share-1g2 scan-shift-lane-1g2 scan-shift-1g2 reset-xcheck-1g2 round-trip-1g2
.PHONY: check-floorplan-lane-1g2 check-floorplan-top-1g2 edge-grid edge-grid-bad flat-timing-bad
checks-1g2: flat-timing-1g2 vt-share-1g2 scan-shift-lane-1g2 scan-shift-1g2 reset-xcheck-1g2 round-trip-1g2 \
	check-floorplan-lane-1g2 check-floorplan-top-1g2 edge-grid

flat-timing-1g2: build/flat/1g2/flat_ss.rpt build/flat/1g2/flat_ff.rpt

vt-share-1g2: $(GRADE_LANE_RESULTS)/6_final.v $(GRADE_TOP_RESULTS)/6_final.v
	tclsh scripts/vt_share.tcl $(GRADE_LANE_RESULTS)/6_final.v
	tclsh scripts/vt_share.tcl $(GRADE_TOP_RESULTS)/6_final.v

scan-shift-lane-1g2: $(GRADE_LANE_RESULTS)/6_final.v
	OUT=build/scan/1g2_lane $(scan_shift) lane $<

scan-shift-1g2: $(GRADE_TOP_RESULTS)/6_final.v $(GRADE_LANE_RESULTS)/6_final.v
	OUT=build/scan/1g2 SRAM_MODELS='eco/models/fakeram*.v' SIM_DEFINES=-DSRAM_CLOCK_CHECK $(scan_shift) top $^

GRADE_SOURCES = RTL='$(ECO_RTL_DIR)/*.v' MODELS='tb/models/ICGx1_ASAP7_75t_L.v eco/models/*.v' DEFINES=SRAM_CLOCK_CHECK

reset-xcheck-1g2: $(ECO_RTL_DIR)/.patched
	$(GRADE_SOURCES) OUT=build/probe/reset_xcheck_1g2 SIM4='$(SIM4)' scripts/reset_xcheck.sh +period_ns=$(GRADE_PERIOD_NS)

round-trip-1g2: $(ECO_RTL_DIR)/.patched
	$(GRADE_SOURCES) OUT=build/probe/round_trip_1g2 SIM4='$(SIM4)' scripts/round_trip.sh +period_ns=$(GRADE_PERIOD_NS)
	$(GRADE_SOURCES) OUT=build/probe/round_trip_1g2 VERILATOR='$(VERILATOR)' scripts/round_trip.sh --two-state +period_ns=$(GRADE_PERIOD_NS)

check-floorplan-lane-1g2: $(GRADE_LANE_DEF)
	$(call check_floorplan,lane,$(GRADE_LANE_DEF),$(CELL_LEFS),$(GRADE_LANE_CONFIG))

check-floorplan-top-1g2: $(GRADE_TOP_LEGAL_DEF)
	$(call check_floorplan,top,$(GRADE_TOP_LEGAL_DEF),$(CELL_LEFS) $(SRAM_LEFS) $(GRADE_LANE_ABSTRACT)/rawenc_lane.lef,$(GRADE_TOP_CONFIG))

# The same checks on revision B: its netlists with the spare flops on the
# chains, flat timing at 889 ps, its floorplans with the spare grid, and the
# flow's added cells by class. Release 1.1's RTL checks run above.
.PHONY: checks-revb flat-timing-revb vt-share-revb scan-shift-lane-revb scan-shift-revb
checks-revb: flat-timing-revb vt-share-revb scan-shift-lane-revb scan-shift-revb \
	check-floorplan-lane-revb check-floorplan-top-revb added-cells-revb sram-clocks-revb sram-clocks-bad

flat-timing-revb: build/flat/revb/flat_ss.rpt build/flat/revb/flat_ff.rpt

vt-share-revb: $(REVB_LANE_RESULTS)/6_final.v $(REVB_TOP_RESULTS)/6_final.v
	tclsh scripts/vt_share.tcl $(REVB_LANE_RESULTS)/6_final.v
	tclsh scripts/vt_share.tcl $(REVB_TOP_RESULTS)/6_final.v

scan-shift-lane-revb: $(REVB_LANE_RESULTS)/6_final.v
	OUT=build/scan/revb_lane $(scan_shift) lane $<

scan-shift-revb: $(REVB_TOP_RESULTS)/6_final.v $(REVB_LANE_RESULTS)/6_final.v
	OUT=build/scan/revb SRAM_MODELS='eco/models/fakeram*.v' SIM_DEFINES=-DSRAM_CLOCK_CHECK $(scan_shift) top $^

# The grade's routed levels against a 760 ps clock, at which flat timing
# must fail.
FLAT_BAD := build/flat/bad
$(FLAT_BAD)/rawenc_760_func.sdc: $(GRADE_TOP_SDC)
	mkdir -p $(@D)
	sed 's/-period 833/-period 760/' $< > $@
	grep -q -- '-period 760' $@

flat-timing-bad: $(GRADE_FLAT_INPUTS) $(FLAT_BAD)/rawenc_760_func.sdc
	! $(MAKE) --no-print-directory $(FLAT_BAD)/flat_ss.rpt
	grep '^flat_timing: FAIL: worst max slack -' $(FLAT_BAD)/flat_ss.log

$(FLAT_BAD)/flat_ss.rpt: $(GRADE_FLAT_INPUTS) $(FLAT_BAD)/rawenc_760_func.sdc
	$(call flat_timing,$(SLOW_LIBS) $(SRAM_LIBS),max,$@,$(GRADE_TOP_RESULTS),$(GRADE_LANE_RESULTS),$(FLAT_BAD)/rawenc_760_func.sdc)

# The testbench's ring_clk must never toggle on a clk edge, at the grade's
# period as at the releases'. A ring phase on the clk grid must fail.
edge-grid:
	python3 scripts/edge_grid.py tb/rawenc_tb.sv --period-ns 0.889
	python3 scripts/edge_grid.py tb/rawenc_tb.sv --period-ns $(GRADE_PERIOD_NS)

edge-grid-bad:
	! python3 scripts/edge_grid.py tb/rawenc_tb.sv --period-ns $(GRADE_PERIOD_NS) --ring-phase-ns 3.332

# a copy of the placed lane with one scan input tied low, which must fail
scan-shift-bad: $(LANE_DEF)
	! $(scan_shift) lane $(LANE_RESULTS)/3_3_place_gp.v --cut

# Cells of each unit for the size tables of the plan, from a second
# synthesis of each level that keeps its modules. The script fails unless
# that synthesis has the recorded netlist's cells, type for type, and every
# cell falls in a row of the table.
# $(call unit_sizes,LEVEL,UNIT_NETLIST,RECORDED_NETLIST,TOP)
unit_sizes = python3 scripts/unit_sizes.py $(1) $(2) $(3) --top $(4) --liberty $(SLOW_LIBS)

.PHONY: unit-sizes unit-sizes-bad
unit-sizes: $(LANE_UNITS_NETLIST) $(LANE_NETLIST) $(TOP_UNITS_NETLIST) $(TOP_NETLIST) scripts/unit_sizes.py
	$(call unit_sizes,lane,$(LANE_UNITS_NETLIST),$(LANE_NETLIST),rawenc_lane)
	$(call unit_sizes,top,$(TOP_UNITS_NETLIST),$(TOP_NETLIST),rawenc)

# Two inputs that the script must refuse: a copy of the lane's unit netlist
# with one INVx1 turned into an INVx2, and the lane grouped without its
# estimator row.
UNIT_SIZES_BAD := build/check/unit_sizes
unit-sizes-bad: $(LANE_UNITS_NETLIST) $(LANE_NETLIST) scripts/unit_sizes.py
	mkdir -p $(UNIT_SIZES_BAD)
	sed '0,/^  INVx1_ASAP7_75t_L /s//  INVx2_ASAP7_75t_L /' $(LANE_UNITS_NETLIST) > $(UNIT_SIZES_BAD)/rawenc_lane.v
	! $(call unit_sizes,lane,$(UNIT_SIZES_BAD)/rawenc_lane.v,$(LANE_NETLIST),rawenc_lane) > $(UNIT_SIZES_BAD)/renamed.log
	cat $(UNIT_SIZES_BAD)/renamed.log
	grep -q '^FAIL: 2 cell types differ' $(UNIT_SIZES_BAD)/renamed.log
	! $(call unit_sizes,lane,$(LANE_UNITS_NETLIST),$(LANE_NETLIST),rawenc_lane) --leave-out Estimators > $(UNIT_SIZES_BAD)/ungrouped.log
	cat $(UNIT_SIZES_BAD)/ungrouped.log
	grep -q '^FAIL: 6,813 cells in no unit' $(UNIT_SIZES_BAD)/ungrouped.log

# layout pictures for the README and run records
# $(call picture,DEF,LEFS,IMAGE,WIDTH), held under 200 KB
define picture
	mkdir -p $(dir $(3))
	QT_QPA_PLATFORM=offscreen DEF=$(1) LEF_FILES='$(2)' IMAGE=$(3) WIDTH=$(4) \
	  openroad -exit -no_splash -threads 1 scripts/picture.tcl > $(3:.png=.log) 2>&1 || (tail -20 $(3:.png=.log); exit 1)
	test $$(stat -c %s $(3)) -lt 204800 || (echo "$(3) is over 200 KB"; exit 1)
endef

pictures: runs/rawenc_lane.png runs/rawenc.png runs/rawenc_1g2.png runs/rawenc_revb.png runs/rawenc_revb2.png runs/rawenc_1g2b.png

runs/rawenc_lane.png: $(LANE_RESULTS)/6_final.def scripts/picture.tcl
	$(call picture,$<,$(CELL_LEFS),build/pictures/rawenc_lane.png,360)
	cp build/pictures/rawenc_lane.png $@

runs/rawenc.png: $(TOP_RESULTS)/6_final.def scripts/picture.tcl
	$(call picture,$<,$(CELL_LEFS) $(SRAM_LEFS) $(LANE_ABSTRACT)/rawenc_lane.lef,build/pictures/rawenc.png,480)
	cp build/pictures/rawenc.png $@

runs/rawenc_1g2.png: $(GRADE_TOP_RESULTS)/6_final.def scripts/picture.tcl
	$(call picture,$<,$(CELL_LEFS) $(SRAM_LEFS) $(GRADE_LANE_ABSTRACT)/rawenc_lane.lef,build/pictures/rawenc_1g2.png,480)
	cp build/pictures/rawenc_1g2.png $@

runs/rawenc_revb2.png: $(REVB2_TOP_RESULTS)/6_final.def scripts/picture.tcl
	$(call picture,$<,$(CELL_LEFS) $(SRAM_LEFS) $(REVB_LANE_ABSTRACT)/rawenc_lane.lef,build/pictures/rawenc_revb2.png,480)
	cp build/pictures/rawenc_revb2.png $@

runs/rawenc_1g2b.png: $(GRADEB_TOP_RESULTS)/6_final.def scripts/picture.tcl
	$(call picture,$<,$(CELL_LEFS) $(SRAM_LEFS) $(GRADE_LANE_ABSTRACT)/rawenc_lane.lef,build/pictures/rawenc_1g2b.png,480)
	cp build/pictures/rawenc_1g2b.png $@

runs/rawenc_revb.png: $(REVB_TOP_RESULTS)/6_final.def scripts/picture.tcl
	$(call picture,$<,$(CELL_LEFS) $(SRAM_LEFS) $(REVB_LANE_ABSTRACT)/rawenc_lane.lef,build/pictures/rawenc_revb.png,480)
	cp build/pictures/rawenc_revb.png $@

# figures and sign-off lines of each level for the run records
excerpts:
	mkdir -p build/excerpts
	python3 scripts/excerpts.py rawenc_lane $(LANE_RESULTS) build/flow/lane build/signoff/rawenc_lane > build/excerpts/rawenc_lane.txt
	python3 scripts/excerpts.py rawenc $(TOP_RESULTS) build/flow/top build/signoff/rawenc > build/excerpts/rawenc.txt
	python3 scripts/excerpts.py rawenc_eco $(ECO_RESULTS) build/flow/top build/signoff/rawenc_eco > build/excerpts/rawenc_eco.txt
	python3 scripts/excerpts.py rawenc_lane_1g2 $(GRADE_LANE_RESULTS) build/flow/lane_1g2 build/signoff/rawenc_lane_1g2 > build/excerpts/rawenc_lane_1g2.txt
	python3 scripts/excerpts.py rawenc_1g2 $(GRADE_TOP_RESULTS) build/flow/top_1g2 build/signoff/rawenc_1g2 > build/excerpts/rawenc_1g2.txt
	python3 scripts/excerpts.py rawenc_lane_revb $(REVB_LANE_RESULTS) build/flow/lane_revb build/signoff/rawenc_lane_revb > build/excerpts/rawenc_lane_revb.txt
	python3 scripts/excerpts.py rawenc_revb $(REVB_TOP_RESULTS) build/flow/top_revb build/signoff/rawenc_revb > build/excerpts/rawenc_revb.txt
	python3 scripts/excerpts.py rawenc_lane_revb2 $(REVB_LANE_RESULTS) build/flow/lane_revb build/signoff/rawenc_lane_revb2 > build/excerpts/rawenc_lane_revb2.txt
	python3 scripts/excerpts.py rawenc_revb2 $(REVB2_TOP_RESULTS) build/flow/top_revb2 build/signoff/rawenc_revb2 > build/excerpts/rawenc_revb2.txt
	python3 scripts/excerpts.py rawenc_1g2b $(GRADEB_TOP_RESULTS) build/flow/top_1g2b build/signoff/rawenc_1g2b > build/excerpts/rawenc_1g2b.txt

# floorplan and scan targets of a placed level
check_floorplan = LEVEL=$(1) DEF=$(2) CONFIG=$(or $(4),flow/$(1)/config.mk) LEF_FILES='$(3)' \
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
ci-flow: build/ci/lane/checks.log build/equivalence/lane/report.json $(LANE_RESULTS)/3_3_place_gp_timing.rpt \
	check-floorplan-lane early-lane

# top placed on the routed lane's views
ci-top-flow: build/ci/top/checks.log check-floorplan-top early-top

# Early sign-off runs, with a core for each of the six timing sessions
# (two modes at three corners).
.PHONY: early-lane early-top
early-lane: $(LANE_DEF)
	signoff run signoff/rawenc_lane.toml --early $(LANE_DEF) -j 6

early-top: $(TOP_DEF) $(LANE_VIEWS)
	signoff run signoff/rawenc.toml --early $(TOP_DEF) -j 6

# Release 1.1 is an ECO on the routed top, which CI does not build, so its
# early run takes the patched RTL's synthesis.
.PHONY: early-eco
early-eco: $(ECO_NETLIST) $(ECO_DESIGN) $(LANE_VIEWS)
	signoff run signoff/rawenc_eco.toml --early $(ECO_NETLIST) -j 6

# Revision B1's early run, on the patched RTL's synthesis and revision B's
# lane views
.PHONY: early-revb2 early-1g2b
early-revb2: $(REVB2_TOP_NETLIST) $(REVB2_DESIGN) $(REVB_LANE_VIEWS)
	signoff run signoff/rawenc_revb2.toml --early $(REVB2_TOP_NETLIST) -j 6 --out build/signoff/rawenc_revb2.early

early-1g2b: $(GRADEB_TOP_NETLIST) $(GRADEB_DESIGN) $(GRADE_LANE_VIEWS)
	signoff run signoff/rawenc_1g2b.toml --early $(GRADEB_TOP_NETLIST) -j 6 --out build/signoff/rawenc_1g2b.early

# The 1.2 GHz grade: its lane placed at 833 ps with its checks and early
# run, and its top placed on its lane's views with its early run.
.PHONY: ci-flow-1g2 ci-top-flow-1g2 early-lane-1g2 early-top-1g2
ci-flow-1g2: $(GRADE_LANE_RESULTS)/3_3_place_gp_timing.rpt check-floorplan-lane-1g2 early-lane-1g2

ci-top-flow-1g2: check-floorplan-top-1g2 early-top-1g2

early-lane-1g2: $(GRADE_LANE_DEF) $(GRADE_LANE_DESIGN)
	signoff run signoff/rawenc_lane_1g2.toml --early $(GRADE_LANE_DEF) -j 6 --out build/signoff/rawenc_lane_1g2.early

early-top-1g2: $(GRADE_TOP_DEF) $(GRADE_DESIGN) $(GRADE_LANE_VIEWS)
	signoff run signoff/rawenc_1g2.toml --early $(GRADE_TOP_DEF) -j 6 --out build/signoff/rawenc_1g2.early

# sign-off groups on the sources, coverage at 90% of lines and branches
.PHONY: ci-groups-lane ci-groups-top ci-groups-eco model-selftest
ci-groups-lane:
	signoff run signoff/rawenc_lane.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_lane

ci-groups-top:
	signoff run signoff/rawenc.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top

ci-groups-eco: $(ECO_DESIGN)
	signoff run signoff/rawenc_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_eco

# the grade's lock and design files; its RTL and benches are release 1.1's
.PHONY: ci-groups-1g2
ci-groups-1g2: $(GRADE_LANE_DESIGN) $(GRADE_DESIGN)
	signoff run signoff/rawenc_lane_1g2.toml --only lock,design -j 2 --out build/signoff/ci_lane_1g2
	signoff run signoff/rawenc_1g2.toml --only lock,design -j 2 --out build/signoff/ci_1g2

# Revision B: its lane placed at 889 ps with the floorplan check and early
# run, and its top placed on its lane's views with the same.
.PHONY: ci-groups-revb ci-flow-revb ci-top-flow-revb early-lane-revb early-top-revb
ci-groups-revb: $(REVB_LANE_DESIGN) $(REVB_DESIGN)
	signoff run signoff/rawenc_lane_revb.toml --only lock,design -j 2 --out build/signoff/ci_lane_revb
	signoff run signoff/rawenc_revb.toml --only lock,design -j 2 --out build/signoff/ci_revb

ci-flow-revb: $(REVB_LANE_RESULTS)/3_3_place_gp_timing.rpt check-floorplan-lane-revb early-lane-revb

ci-top-flow-revb: check-floorplan-top-revb early-top-revb

early-lane-revb: $(REVB_LANE_DEF) $(REVB_LANE_DESIGN)
	signoff run signoff/rawenc_lane_revb.toml --early $(REVB_LANE_DEF) -j 6 --out build/signoff/rawenc_lane_revb.early

early-top-revb: $(REVB_TOP_DEF) $(REVB_DESIGN) $(REVB_LANE_VIEWS)
	signoff run signoff/rawenc_revb.toml --early $(REVB_TOP_DEF) -j 6 --out build/signoff/rawenc_revb.early

model-selftest:
	python3 model/rawenc_model.py --selftest

# Every landing: the quick sign-off groups at both levels and of releases
# 1.1 and revision B1, the lane's flow, the top's placement with its checks,
# the early runs of release 1.1 and revision B1, the clock check's and the
# slice number's benches, the release scheduler's tests, and our own
# simulations. The groups need no layout, so everything runs side by side
# and the mutants set the pace. Each step keeps its own thread count,
# output is printed a step at a time, and every step runs even after one
# has failed.
CI_JOBS := 6
CI_STEPS := ci-groups-top ci-groups-eco ci-flow ci-top-flow early-eco ci-groups-lane model-selftest round-trip reset-xcheck \
	eco-check-bad eco-check-test-mode check-floorplan-bad ci-groups-1g2 ci-flow-1g2 ci-top-flow-1g2 edge-grid edge-grid-bad \
	ci-groups-revb ci-flow-revb ci-top-flow-revb check-floorplan-spare-bad \
	revb1-bench-bad reset-xcheck-revb1-bad release-runs-test release-runs-bad \
	revb2-groups early-revb2 ci-groups-ring early-1g2b ring-bench-bad reset-xcheck-revb2 reset-xcheck-1g2b reset-xcheck-ring-bad

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target --keep-going $(CI_STEPS)

# Setup triage for a shorter period: every endpoint of the released lane's
# and release 1.1's sign-off runs with less slack than the period cut, by
# unit and class, and the worst path of each class and unit again, stage
# by stage, on the run's own netlist and extraction.
TRIAGE_LANE_RUN ?= build/signoff/rawenc_lane
TRIAGE_TOP_RUN ?= build/signoff/rawenc_eco
TRIAGE_TARGET_PS ?= 833
TRIAGE := build/triage
STA = $(PNR)

# $(call triage_paths,LEVEL,DESIGN,RUN,SDC,LIBS)
define triage_paths
	LEVEL=$(1) DESIGN=$(2) NETLIST=$(3)/layout/final.v SPEF=$(3)/parasitics/SS.spef SDC=$(4) LIB_FILES='$(5)' \
	PATHS=$(TRIAGE)/worst.tsv OUT=$(TRIAGE)/$(1)_paths.json \
	  $(STA) -exit -threads 4 scripts/triage_paths.tcl > $(TRIAGE)/$(1)_paths.log 2>&1 || (tail -5 $(TRIAGE)/$(1)_paths.log; exit 1)
	grep -h '^triage_paths:' $(TRIAGE)/$(1)_paths.log
endef

.PHONY: triage triage-bad
triage: scripts/slack_triage.py scripts/triage_paths.tcl
	mkdir -p $(TRIAGE)
	python3 scripts/slack_triage.py $(TRIAGE_LANE_RUN) $(TRIAGE_TOP_RUN) --target $(TRIAGE_TARGET_PS) \
	  --list $(TRIAGE)/endpoints.tsv --worst $(TRIAGE)/worst.tsv > $(TRIAGE)/summary.txt || (cat $(TRIAGE)/summary.txt; exit 1)
	cat $(TRIAGE)/summary.txt
	$(call triage_paths,rawenc_lane,rawenc_lane,$(TRIAGE_LANE_RUN),$(LANE_SDC),$(SLOW_LIBS))
	$(call triage_paths,rawenc_eco,rawenc,$(TRIAGE_TOP_RUN),$(TOP_SDC),$(TOP_TIMING_LIBS))
	python3 scripts/slack_triage.py --stages $(TRIAGE)/rawenc_lane_paths.json $(TRIAGE)/rawenc_eco_paths.json > $(TRIAGE)/stages.txt
	grep -A2 '^rawenc' $(TRIAGE)/stages.txt

# Boundary paths of release 1.1's top through the lane's Liberty model
# against the same paths timed flat, on sign-off's extraction (gap) and on
# the flow's, which the flat timing check reads (gap-flow). Each takes
# about half an hour, mostly for the flat session.
GAP := build/gap

# $(call boundary_gap,NAME,TOP_NETLIST,TOP_SPEF,LANE_NETLIST,LANE_SPEF)
define boundary_gap
	mkdir -p $(GAP)/$(1)/model $(GAP)/$(1)/flat
	MODE=model OUT=$(GAP)/$(1)/model LIB_FILES='$(SLOW_LIBS) $(SRAM_LIBS)' LANE_LIB=$(LANE_ABSTRACT)/rawenc_lane_ss.lib \
	TOP_NETLIST=$(2) TOP_SPEF=$(3) SDC=$(TOP_SDC) \
	  $(STA) -exit -threads 4 scripts/boundary_gap.tcl > $(GAP)/$(1)/model.log 2>&1 || (tail -5 $(GAP)/$(1)/model.log; exit 1)
	grep -h '^boundary_gap:' $(GAP)/$(1)/model.log
	MODE=flat OUT=$(GAP)/$(1)/flat PAIRS=$(GAP)/$(1)/model/pairs.tsv LIB_FILES='$(SLOW_LIBS) $(SRAM_LIBS)' \
	TOP_NETLIST=$(2) TOP_SPEF=$(3) LANE_NETLIST=$(4) LANE_SPEF=$(5) SDC=$(TOP_SDC) \
	  $(STA) -exit -threads 4 scripts/boundary_gap.tcl > $(GAP)/$(1)/flat.log 2>&1 || (tail -5 $(GAP)/$(1)/flat.log; exit 1)
	grep -h '^boundary_gap:' $(GAP)/$(1)/flat.log
endef

.PHONY: gap gap-flow
gap: scripts/boundary_gap.tcl scripts/boundary_gap.py
	$(call boundary_gap,signoff,$(TRIAGE_TOP_RUN)/layout/final.v,$(TRIAGE_TOP_RUN)/parasitics/SS.spef,$(TRIAGE_LANE_RUN)/layout/final.v,$(TRIAGE_LANE_RUN)/parasitics/SS.spef)
	python3 scripts/boundary_gap.py $(GAP)/signoff/model $(GAP)/signoff/flat --facts $(TRIAGE_TOP_RUN)/timing/func/SS/sta.tsv \
	  --out $(GAP)/signoff/pairs.tsv > $(GAP)/signoff/summary.txt || (cat $(GAP)/signoff/summary.txt; exit 1)
	cat $(GAP)/signoff/summary.txt

gap-flow: scripts/boundary_gap.tcl scripts/boundary_gap.py
	$(call boundary_gap,flow,$(ECO_RESULTS)/6_final.v,$(ECO_RESULTS)/6_final.spef,$(LANE_RESULTS)/6_final.v,$(LANE_RESULTS)/6_final.spef)
	python3 scripts/boundary_gap.py $(GAP)/flow/model $(GAP)/flow/flat --out $(GAP)/flow/pairs.tsv > $(GAP)/flow/summary.txt \
	  || (cat $(GAP)/flow/summary.txt; exit 1)
	cat $(GAP)/flow/summary.txt

# Inputs that the two readers must refuse: the lane's timing facts cut
# short, the same with one slack that is no number, and a model path whose
# report is cut short.
TRIAGE_BAD := $(TRIAGE)/bad
triage-bad: scripts/slack_triage.py scripts/boundary_gap.py
	rm -rf $(TRIAGE_BAD)
	mkdir -p $(TRIAGE_BAD)/cut/timing/func/SS $(TRIAGE_BAD)/word/timing/func/SS $(TRIAGE_BAD)/model
	cp $(TRIAGE_LANE_RUN)/report.json $(TRIAGE_BAD)/cut/
	cp $(TRIAGE_LANE_RUN)/report.json $(TRIAGE_BAD)/word/
	head -n -1 $(TRIAGE_LANE_RUN)/timing/func/SS/sta.tsv > $(TRIAGE_BAD)/cut/timing/func/SS/sta.tsv
	sed '0,/^slack\tmax\tsetup\t0\t[0-9.]*/s//slack\tmax\tsetup\t0\tslow/' $(TRIAGE_LANE_RUN)/timing/func/SS/sta.tsv \
	  > $(TRIAGE_BAD)/word/timing/func/SS/sta.tsv
	! python3 scripts/slack_triage.py $(TRIAGE_BAD)/cut > $(TRIAGE_BAD)/cut.log
	grep 'FAIL: .* has no end record' $(TRIAGE_BAD)/cut.log
	! python3 scripts/slack_triage.py $(TRIAGE_BAD)/word > $(TRIAGE_BAD)/word.log
	grep 'FAIL: .*: unparsed slack line' $(TRIAGE_BAD)/word.log
	printf 'in\tu_rate.scale_valid$$_DFF_P_\tlane[3].u_lane/scale_valid\t-\n' > $(TRIAGE_BAD)/model/pairs.tsv
	printf '{"kind": "in", "start": "u_rate.scale_valid$$_DFF_P_", "report": {"checks": [ {\n' > $(TRIAGE_BAD)/model/model.json
	! python3 scripts/boundary_gap.py $(TRIAGE_BAD)/model $(TRIAGE_BAD)/model > $(TRIAGE_BAD)/model.log
	grep 'FAIL: .*model.json:1: unparsed record' $(TRIAGE_BAD)/model.log

# diagnosis of added cells
# Cells that the flow added to a routed level, by kind, its hold buffer
# chains classed at FF, and its repair and SLVT cells timed at SS, each
# corner in a session of its own. The targets read a finished layout and
# never build one, so a missing file fails the run. LEVEL is lane or top.
# RESULTS (the folder of 6_final.odb and 6_final.spef), ADDED_NETLISTS
# (synthesis, first netlist first), ADDED_SDC, ADDED_FAST_LIBS,
# ADDED_SLOW_LIBS and ADDED_OUT name another layout, such as revision B's.
# The summary gives the hold buffers that each class would need at each
# of ADDED_MARGINS (ps beyond the constraints' 8 ps uncertainty).
ADDED_CELLS := build/added_cells
ADDED_MARGINS ?= 0,0.6,2.8,6.1,8,10
LEVEL ?= lane
ifeq ($(LEVEL),top)
RESULTS ?= $(ECO_RESULTS)
ADDED_NETLISTS ?= $(TOP_NETLIST) $(ECO_NETLIST)
ADDED_SDC ?= $(TOP_SDC)
ADDED_FAST_LIBS ?= $(TOP_FAST_LIBS)
ADDED_SLOW_LIBS ?= $(TOP_TIMING_LIBS)
else
RESULTS ?= $(LANE_RESULTS)
ADDED_NETLISTS ?= $(LANE_NETLIST)
ADDED_SDC ?= $(LANE_SDC)
ADDED_FAST_LIBS ?= $(FAST_LIBS)
ADDED_SLOW_LIBS ?= $(SLOW_LIBS)
endif
ADDED_SPEF ?= $(RESULTS)/6_final.spef
ADDED_OUT ?= $(ADDED_CELLS)/$(LEVEL)

# $(call added_cells_session,OUT,CORNER,LIBS,ODB,SPEF,SDC)
define added_cells_session
	LIB_FILES='$(3)' ODB=$(4) SPEF=$(5) SDC=$(6) CORNER=$(2) SYNTH_CELLS=$(1)/synthesized.tsv OUT=$(1)/$(2).tsv \
	  $(STA) -exit -threads 4 scripts/added_cells.tcl > $(1)/$(2).log 2>&1 \
	  || (tail -5 $(1)/$(2).log; echo "added_cells: FAIL: the $(2) session stopped, see $(1)/$(2).log"; exit 1)
	grep -h '^added_cells:' $(1)/$(2).log
endef

# $(call added_cells,OUT,NETLISTS,ODB,SPEF,SDC,FAST_LIBS,SLOW_LIBS)
define added_cells
	rm -rf $(1)
	mkdir -p $(1)
	python3 scripts/added_cells.py cells $(1)/synthesized.tsv $(2)
	$(call added_cells_session,$(1),FF,$(6),$(3),$(4),$(5))
	$(call added_cells_session,$(1),SS,$(7),$(3),$(4),$(5))
	python3 scripts/added_cells.py summary $(1)/synthesized.tsv $(1)/FF.tsv $(1)/SS.tsv --margins $(ADDED_MARGINS) \
	  --table $(1)/table.tsv > $(1)/summary.txt || (cat $(1)/summary.txt; exit 1)
	cat $(1)/summary.txt
endef

.PHONY: added-cells added-cells-lane added-cells-top added-cells-bad added-cells-revb

# Each SRAM's clock on a routed top at FF, with its lead over the registers
# that drive its inputs. Revision B taps each SRAM's gate so that the lead
# is at least 58 ps (the SRAM views' 50 ps of input hold and the 8 ps of
# hold uncertainty). Release 1.1's top, whose SRAM gates were added at the
# leaves by its ECO, is the input that the check must refuse.
SRAM_LEAD_PS := 58
sram_clocks = mkdir -p $(dir $(5)); LIB_FILES='$(4)' ODB=$(1)/6_final.odb SPEF=$(1)/6_final.spef SDC=$(2) CORNER=FF MIN_LEAD=$(3) \
	$(PNR_RUN) flow/scripts/sram_clocks.tcl > $(5) 2>&1
# A copy of the patched RTL whose counter keeps its value through the core
# reset, on which the four-state check must fail
.PHONY: reset-xcheck-revb1-bad
reset-xcheck-revb1-bad: $(REVB1_RTL_DIR)/.patched
	rm -rf build/probe/revb1_no_clear && mkdir -p build/probe/revb1_no_clear
	cp $(REVB1_RTL_DIR)/*.v build/probe/revb1_no_clear/
	sed -i "s/slice_number <= 4'd0;/slice_number <= slice_number;/" build/probe/revb1_no_clear/merger.v
	! grep -q "slice_number <= 4'd0;" build/probe/revb1_no_clear/merger.v
	! RTL='build/probe/revb1_no_clear/*.v' MODELS='tb/models/ICGx1_ASAP7_75t_L.v eco/models/*.v' DEFINES='SRAM_CLOCK_CHECK SLICE_NUMBER' \
	  OUT=build/probe/reset_xcheck_revb1_bad SIM4='$(SIM4)' scripts/reset_xcheck.sh
	grep -m1 'slice number' build/probe/reset_xcheck_revb1_bad/run.log

.PHONY: sram-clocks-revb sram-clocks-bad
sram-clocks-revb: $(REVB_TOP_RESULTS)/6_final.odb flow/scripts/sram_clocks.tcl
	$(call sram_clocks,$(REVB_TOP_RESULTS),$(REVB_TOP_SDC),$(SRAM_LEAD_PS),$(REVB_TOP_FAST_LIBS),build/check/revb/sram_clocks_ff.log) \
	  || (tail -15 build/check/revb/sram_clocks_ff.log; exit 1)
	grep -E '^SRAM|^sram_clocks' build/check/revb/sram_clocks_ff.log

sram-clocks-bad: $(ECO_RESULTS)/6_final.odb flow/scripts/sram_clocks.tcl
	! ( $(call sram_clocks,$(ECO_RESULTS),$(TOP_SDC),$(SRAM_LEAD_PS),$(ECO_FAST_LIBS),build/check/eco/sram_clocks_ff.log) )
	grep -E '^SRAM|^sram_clocks' build/check/eco/sram_clocks_ff.log
	grep -q '^sram_clocks: FAIL: .* lead their input registers by less than $(SRAM_LEAD_PS) ps' build/check/eco/sram_clocks_ff.log

# revision B's two routed levels, for the hold buffers by class
added-cells-revb: $(REVB_LANE_RESULTS)/6_final.odb $(REVB_TOP_RESULTS)/6_final.odb
	$(call added_cells,$(ADDED_CELLS)/lane_revb,$(REVB_LANE_NETLIST),$(REVB_LANE_RESULTS)/6_final.odb,$(REVB_LANE_RESULTS)/6_final.spef,$(REVB_LANE_SDC),$(FAST_LIBS),$(SLOW_LIBS))
	$(call added_cells,$(ADDED_CELLS)/top_revb,$(REVB_TOP_NETLIST),$(REVB_TOP_RESULTS)/6_final.odb,$(REVB_TOP_RESULTS)/6_final.spef,$(REVB_TOP_SDC),$(REVB_TOP_FAST_LIBS),$(REVB_TOP_TIMING_LIBS))
added-cells: scripts/added_cells.tcl scripts/added_cells.py
	$(call added_cells,$(ADDED_OUT),$(ADDED_NETLISTS),$(RESULTS)/6_final.odb,$(ADDED_SPEF),$(ADDED_SDC),$(ADDED_FAST_LIBS),$(ADDED_SLOW_LIBS))

# the released lane (lane-route-3) and release 1.1's top (top-eco-2)
added-cells-lane: scripts/added_cells.tcl scripts/added_cells.py
	$(call added_cells,$(ADDED_CELLS)/lane,$(LANE_NETLIST),$(LANE_RESULTS)/6_final.odb,$(LANE_RESULTS)/6_final.spef,$(LANE_SDC),$(FAST_LIBS),$(SLOW_LIBS))

added-cells-top: scripts/added_cells.tcl scripts/added_cells.py
	$(call added_cells,$(ADDED_CELLS)/top,$(TOP_NETLIST) $(ECO_NETLIST),$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,$(TOP_SDC),$(TOP_FAST_LIBS),$(TOP_TIMING_LIBS))

# Two cut copies that the run must refuse: the lane's extraction and its
# synthesized netlist, each stopped a third of the way through.
ADDED_BAD := $(ADDED_CELLS)/bad
added-cells-bad: scripts/added_cells.tcl scripts/added_cells.py
	rm -rf $(ADDED_BAD)
	mkdir -p $(ADDED_BAD)
	head -n $$(( $$(wc -l < $(LANE_RESULTS)/6_final.spef) / 3 )) $(LANE_RESULTS)/6_final.spef > $(ADDED_BAD)/cut.spef
	head -n $$(( $$(wc -l < $(LANE_NETLIST)) / 3 )) $(LANE_NETLIST) > $(ADDED_BAD)/cut.v
	! $(MAKE) --no-print-directory added-cells LEVEL=lane ADDED_SPEF=$(ADDED_BAD)/cut.spef ADDED_OUT=$(ADDED_BAD)/spef \
	  > $(ADDED_BAD)/spef.log 2>&1
	grep '^added_cells: FAIL: ' $(ADDED_BAD)/spef.log
	! $(MAKE) --no-print-directory added-cells LEVEL=lane ADDED_NETLISTS=$(ADDED_BAD)/cut.v ADDED_OUT=$(ADDED_BAD)/netlist \
	  > $(ADDED_BAD)/netlist.log 2>&1
	grep '^added_cells: FAIL: ' $(ADDED_BAD)/netlist.log

# spare cells
.PHONY: check-floorplan-lane-revb check-floorplan-top-revb check-floorplan-spare-bad spare-table
check-floorplan-lane-revb: $(REVB_LANE_DEF)
	$(call check_floorplan,lane,$(REVB_LANE_DEF),$(CELL_LEFS),$(REVB_LANE_CONFIG))

check-floorplan-top-revb: $(REVB_TOP_LEGAL_DEF)
	$(call check_floorplan,top,$(REVB_TOP_LEGAL_DEF),$(CELL_LEFS) $(SRAM_LEFS) $(REVB_LANE_ABSTRACT)/rawenc_lane.lef,$(REVB_TOP_CONFIG))

# A copy of revision B's placed lane without spare group 12, its flop's
# chain closed around the gap, which the check must refuse.
SPARE_BAD := build/check/spare
check-floorplan-spare-bad: $(REVB_LANE_DEF) scripts/drop_spare_group.py
	mkdir -p $(SPARE_BAD)
	python3 scripts/drop_spare_group.py $(REVB_LANE_DEF) $(SPARE_BAD)/lane_revb.def --group 12
	! $(call check_floorplan,lane,$(SPARE_BAD)/lane_revb.def,$(CELL_LEFS),$(REVB_LANE_CONFIG)) > $(SPARE_BAD)/check.log 2>&1
	grep '^FAIL: spare groups: 24 of 25, spare_g12 missing$$' $(SPARE_BAD)/check.log

# the integration table of spare cells, from both routed levels
spare-table: $(REVB_LANE_RESULTS)/6_final.def $(REVB2_TOP_RESULTS)/6_final.def scripts/spare_table.py
	python3 scripts/spare_table.py --lane $(REVB_LANE_RESULTS)/6_final.def --top $(REVB2_TOP_RESULTS)/6_final.def \
	  --source "revision B's lane and revision B2's top" --out doc/spare_cells.rst

# tile hold offset
# Hold slack at FF of every tile endpoint, timed flat with revision B's
# top and its tile alone, each endpoint's difference summed up. The flat
# session lists endpoints under 40 ps and the tile's under 60 ps, so that
# every flat endpoint finds its pair.
HOLD_OFFSET := build/hold_offset

# $(call tile_hold_session,MODE,LIMIT,SETTINGS)
define tile_hold_session
	mkdir -p $(HOLD_OFFSET)
	MODE=$(1) SLACK_LIMIT=$(2) OUT=$(HOLD_OFFSET)/$(1).txt $(3) \
	  $(STA) -exit -threads 4 scripts/tile_hold_offset.tcl > $(HOLD_OFFSET)/$(1).log 2>&1 || (tail -5 $(HOLD_OFFSET)/$(1).log; exit 1)
	grep -h '^tile_hold_offset:' $(HOLD_OFFSET)/$(1).log
endef

.PHONY: hold-offset hold-offset-bad
hold-offset: $(REVB_FLAT_INPUTS) scripts/tile_hold_offset.tcl scripts/tile_hold_offset.py
	$(call tile_hold_session,lane,60,LIB_FILES='$(FAST_LIBS)' LANE_NETLIST=$(REVB_LANE_RESULTS)/6_final.v \
	  LANE_SPEF=$(REVB_LANE_RESULTS)/6_final.spef SDC=$(REVB_LANE_SDC))
	$(call tile_hold_session,flat,40,LIB_FILES='$(FAST_LIBS) $(SRAM_LIBS)' TOP_NETLIST=$(REVB_TOP_RESULTS)/6_final.v \
	  LANE_NETLIST=$(REVB_LANE_RESULTS)/6_final.v TOP_SPEF=$(REVB_TOP_RESULTS)/6_final.spef \
	  LANE_SPEF=$(REVB_LANE_RESULTS)/6_final.spef SDC=$(REVB_TOP_SDC))
	python3 scripts/tile_hold_offset.py $(HOLD_OFFSET)/lane.txt $(HOLD_OFFSET)/flat.txt --flat-limit 40

# The tile's list cut in the middle of a line, which the reader must refuse.
hold-offset-bad: scripts/tile_hold_offset.py
	head -c 2000 $(HOLD_OFFSET)/lane.txt > $(HOLD_OFFSET)/cut.txt
	! python3 scripts/tile_hold_offset.py $(HOLD_OFFSET)/cut.txt $(HOLD_OFFSET)/flat.txt --flat-limit 40 > $(HOLD_OFFSET)/cut.log
	cat $(HOLD_OFFSET)/cut.log
	grep -q 'FAIL: .*cut.txt:[0-9]*: unparsed line' $(HOLD_OFFSET)/cut.log
