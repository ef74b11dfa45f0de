# Revision B's Liberty views read back in the sign-off timer, and each level's slack in it

VIEWS_STA := build/views_sta/revb
VIEWS_STA_THREADS := 2

# The views are tables, which a timer interpolates between their points:
# the outputs' 5 fF of load falls between the first two load points. Read
# in the layout tool against its own timing of the same layout and
# extraction, the top's views came within 1.1 ps at SS and 0.3 ps at FF,
# and the lane's within 0.3 ps (run views-sta-1). 1.5 ps passes a view
# that is faithful to its layout, and anything beyond it is a difference
# of extraction, timer or writer.
VIEWS_STA_TOLERANCE_PS := 1.5

# rst_n is bounded by set_max_delay -ignore_clock_latency, which no Liberty
# arc can carry. Its view arc is the plain setup check against clk.
VIEWS_STA_top_EXCEPTIONS := rst_n

# levels: the routed netlist, the views' stem, the constraints that the
# views were written from, and both extractions
VIEWS_STA_top_DESIGN := rawenc
VIEWS_STA_top_NETLIST := $(REVB_TOP_RESULTS)/6_final.v
VIEWS_STA_top_VIEWS := $(REVB_TOP_VIEWS)
VIEWS_STA_top_MODEL_SDC := $(VIEW_MODEL_SDC)
VIEWS_STA_top_SDC := $(REVB_TOP_SDC)
VIEWS_STA_top_SIGNOFF := build/signoff/rawenc_revb/parasitics
VIEWS_STA_top_FLOW_SPEF := $(REVB_TOP_RESULTS)/6_final.spef
VIEWS_STA_top_LEFS := $(CELL_LEFS) $(SRAM_LEFS) $(REVB_LANE_ABSTRACT)/rawenc_lane.lef
VIEWS_STA_top_LIBS_ss := $(SLOW_LIBS) $(SRAM_LIBS) $(REVB_LANE_ABSTRACT)/rawenc_lane_ss.lib
VIEWS_STA_top_LIBS_ff := $(FAST_LIBS) $(SRAM_LIBS) $(REVB_LANE_ABSTRACT)/rawenc_lane_ff.lib
VIEWS_STA_top_VIEW_LEFS := $(CELL_LEFS) $(SRAM_LEFS) $(REVB_TOP_VIEWS).lef
VIEWS_STA_top_VIEW_LIBS_ss := $(REVB_TOP_VIEWS)_ss.lib $(SRAM_LIBS)
VIEWS_STA_top_VIEW_LIBS_ff := $(REVB_TOP_VIEWS)_ff.lib $(SRAM_LIBS)

VIEWS_STA_lane_DESIGN := rawenc_lane
VIEWS_STA_lane_NETLIST := $(REVB_LANE_RESULTS)/6_final.v
VIEWS_STA_lane_VIEWS := $(REVB_LANE_ABSTRACT)/rawenc_lane
VIEWS_STA_lane_MODEL_SDC := $(REVB_LANE_ABSTRACT)/rawenc_lane.sdc
VIEWS_STA_lane_SDC := $(REVB_LANE_SDC)
VIEWS_STA_lane_SIGNOFF := build/signoff/rawenc_lane_revb/parasitics
VIEWS_STA_lane_FLOW_SPEF := $(REVB_LANE_RESULTS)/6_final.spef
VIEWS_STA_lane_LEFS := $(CELL_LEFS)
VIEWS_STA_lane_LIBS_ss := $(SLOW_LIBS)
VIEWS_STA_lane_LIBS_ff := $(FAST_LIBS)
VIEWS_STA_lane_VIEW_LEFS := $(CELL_LEFS) $(REVB_LANE_ABSTRACT)/rawenc_lane.lef
VIEWS_STA_lane_VIEW_LIBS_ss := $(REVB_LANE_ABSTRACT)/rawenc_lane_ss.lib
VIEWS_STA_lane_VIEW_LIBS_ff := $(REVB_LANE_ABSTRACT)/rawenc_lane_ff.lib

VIEWS_STA_LEVELS := top lane
VIEWS_STA_CORNERS := ss ff
views_sta_check = $(if $(filter ss,$(1)),max,min)
views_sta_upper = $(if $(filter ss,$(1)),SS,FF)

# Sign-off's own extraction, or the flow's where sign-off has not run
views_sta_spef = $(if $(filter flow,$(3)),$(VIEWS_STA_$(1)_FLOW_SPEF),$(or $(wildcard $(VIEWS_STA_$(1)_SIGNOFF)/$(call views_sta_upper,$(2)).spef),$(VIEWS_STA_$(1)_FLOW_SPEF)))

# Every input, with its size and date. The layouts and views are only
# read here, never remade, so they are no prerequisites: the sessions run
# again when this list changes, and a missing input fails it.
views_sta_inputs = $(foreach level,$(VIEWS_STA_LEVELS),$(VIEWS_STA_$(level)_NETLIST) $(VIEWS_STA_$(level)_VIEWS).v \
	$(VIEWS_STA_$(level)_MODEL_SDC) $(VIEWS_STA_$(level)_SDC) $(VIEWS_STA_$(level)_VIEW_LEFS) $(VIEWS_STA_$(level)_LEFS) \
	$(foreach corner,$(VIEWS_STA_CORNERS),$(VIEWS_STA_$(level)_LIBS_$(corner)) $(VIEWS_STA_$(level)_VIEW_LIBS_$(corner)) \
	  $(call views_sta_spef,$(level),$(corner),signoff) $(call views_sta_spef,$(level),$(corner),flow)))

$(VIEWS_STA)/inputs: FORCE
	mkdir -p $(@D)
	stat -L -c '%n %s %Y' $(sort $(views_sta_inputs)) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# $(call views_sta_session,MODE,LEVEL,CORNER,LEFS,LIBS,NETLIST,TOP,SPEF,OUT[,TIMER])
define views_sta_session
	MODE=$(1) CHECK=$(call views_sta_check,$(3)) LEF_FILES='$(4)' LIB_FILES='$(5)' NETLIST=$(6) TOP=$(7) SPEF=$(8) \
	SDC=$(VIEWS_STA_$(2)_MODEL_SDC) OUT=$(9) $(or $(10),openroad -exit -no_splash) -threads $(VIEWS_STA_THREADS) \
	  scripts/views_sta.tcl > $(9:.txt=.log) 2>&1 || (tail -5 $(9:.txt=.log); exit 1)
endef

# $(call views_sta_routed,LEVEL,CORNER,SPEF,OUT[,TIMER]) and $(call views_sta_views,LEVEL,CORNER,LIBS,OUT)
views_sta_routed = $(call views_sta_session,routed,$(1),$(2),$(VIEWS_STA_$(1)_LEFS),$(VIEWS_STA_$(1)_LIBS_$(2)),$(VIEWS_STA_$(1)_NETLIST),$(VIEWS_STA_$(1)_DESIGN),$(3),$(4),$(5))
views_sta_views = $(call views_sta_session,views,$(1),$(2),$(VIEWS_STA_$(1)_VIEW_LEFS),$(3),$(VIEWS_STA)/$(1)/harness.v,views_harness,,$(4))

# A top that holds the view, port for port, from the hand-off netlist
define views_sta_harness_rule
$(VIEWS_STA)/$(1)/harness.v: $(VIEWS_STA)/inputs scripts/views_sta.py
	mkdir -p $$(@D)
	python3 scripts/views_sta.py harness $(VIEWS_STA_$(1)_VIEWS).v --design $(VIEWS_STA_$(1)_DESIGN) --out $$@
endef

# The routed level on one extraction at one corner
define views_sta_routed_rule
$(VIEWS_STA)/$(1)/$(3)_$(2).txt: $(VIEWS_STA)/inputs scripts/views_sta.tcl
	mkdir -p $$(@D)
	$$(call views_sta_routed,$(1),$(2),$(call views_sta_spef,$(1),$(2),$(3)),$$@)
endef

define views_sta_views_rule
$(VIEWS_STA)/$(1)/views_$(2).txt: $(VIEWS_STA)/$(1)/harness.v scripts/views_sta.tcl
	$$(call views_sta_views,$(1),$(2),$(VIEWS_STA_$(1)_VIEW_LIBS_$(2)),$$@)
endef

$(foreach level,$(VIEWS_STA_LEVELS),$(eval $(call views_sta_harness_rule,$(level))) \
  $(foreach corner,$(VIEWS_STA_CORNERS),$(eval $(call views_sta_views_rule,$(level),$(corner))) \
    $(foreach extraction,signoff flow,$(eval $(call views_sta_routed_rule,$(level),$(corner),$(extraction))))))

VIEWS_STA_TABLES := $(foreach level,$(VIEWS_STA_LEVELS),$(foreach corner,$(VIEWS_STA_CORNERS),\
	$(foreach table,views signoff flow,$(VIEWS_STA)/$(level)/$(table)_$(corner).txt)))

# $(call views_sta_compare,LEVEL,CORNER,EXTRACTION[,VIEWS_TABLE])
views_sta_compare = python3 scripts/views_sta.py compare $(VIEWS_STA)/$(1)/$(3)_$(2).txt $(or $(4),$(VIEWS_STA)/$(1)/views_$(2).txt) \
	--label $(1)-$(call views_sta_upper,$(2))-$(3) --tolerance-ps $(VIEWS_STA_TOLERANCE_PS) $(VIEWS_STA_$(1)_EXCEPTIONS:%=--exception %)

# The views are judged against the routed level on sign-off's extraction,
# which the SoC is signed off against, and on the flow's, which they were
# written from, so that a difference of the writer's timer shows apart.
# Every comparison runs even after one has failed.
.PHONY: views-revb-sta views-revb-sta-bad
views-revb-sta: $(VIEWS_STA_TABLES) scripts/views_sta.py
	@echo 'judged against sign-off: $(foreach level,$(VIEWS_STA_LEVELS),$(foreach corner,$(VIEWS_STA_CORNERS),$(call views_sta_spef,$(level),$(corner),signoff)))'
	status=0; \
	$(foreach level,$(VIEWS_STA_LEVELS),$(foreach corner,$(VIEWS_STA_CORNERS),$(foreach extraction,signoff flow,\
	  $(call views_sta_compare,$(level),$(corner),$(extraction)) --list $(VIEWS_STA)/$(level)/$(extraction)_$(corner).tsv || status=1;))) \
	exit $$status

# A copy of the top's SS view whose in_valid setup check asks 50 ps less,
# which the comparison must name with that much more slack than the view
# that was handed off.
VIEWS_STA_BAD := $(VIEWS_STA)/bad
views-revb-sta-bad: $(VIEWS_STA)/top/signoff_ss.txt $(VIEWS_STA)/top/views_ss.txt $(VIEWS_STA)/top/harness.v \
	scripts/break_liberty_arc.py scripts/views_sta.py scripts/views_sta.tcl
	mkdir -p $(VIEWS_STA_BAD)
	python3 scripts/break_liberty_arc.py $(REVB_TOP_VIEWS)_ss.lib $(VIEWS_STA_BAD)/rawenc_ss.lib --pin in_valid --timing-type setup_rising --shift-ps -50
	$(call views_sta_views,top,ss,$(VIEWS_STA_BAD)/rawenc_ss.lib $(SRAM_LIBS),$(VIEWS_STA_BAD)/views_ss.txt)
	$(call views_sta_compare,top,ss,signoff) --list $(VIEWS_STA_BAD)/good.tsv > $(VIEWS_STA_BAD)/good.log || true
	! $(call views_sta_compare,top,ss,signoff,$(VIEWS_STA_BAD)/views_ss.txt) --list $(VIEWS_STA_BAD)/bad.tsv > $(VIEWS_STA_BAD)/bad.log
	cat $(VIEWS_STA_BAD)/bad.log
	grep -q '^FAIL: top-SS-signoff setup: .* kinder in the views by more than $(VIEWS_STA_TOLERANCE_PS) ps, in_valid +' $(VIEWS_STA_BAD)/bad.log
	awk -F'\t' '$$1 == "in_valid" { shift[FILENAME] = $$4 } END { moved = shift["$(VIEWS_STA_BAD)/bad.tsv"] - shift["$(VIEWS_STA_BAD)/good.tsv"]; \
	  printf "in_valid moved by %+.2f ps\n", moved; exit !(moved > 49.5 && moved < 50.5) }' $(VIEWS_STA_BAD)/good.tsv $(VIEWS_STA_BAD)/bad.tsv

# Worst setup at SS and hold at FF of each routed level under its own
# constraints, in the open timer on both extractions. The layout tool's
# figures come from tools/views_sta.mk.
VIEWS_STA_TIMERS := $(VIEWS_STA)/timers

# $(call level_slack,TIMER,LEVEL,CORNER,EXTRACTION,LOG[,SETTINGS])
define level_slack
	mkdir -p $(dir $(5))
	CHECK=$(call views_sta_check,$(3)) LEF_FILES='$(VIEWS_STA_$(2)_LEFS)' LIB_FILES='$(VIEWS_STA_$(2)_LIBS_$(3))' \
	NETLIST=$(VIEWS_STA_$(2)_NETLIST) DESIGN=$(VIEWS_STA_$(2)_DESIGN) SPEF=$(call views_sta_spef,$(2),$(3),$(4)) \
	SDC=$(VIEWS_STA_$(2)_SDC) $(6) $(1) -threads 4 scripts/level_slack.tcl > $(5) 2>&1 || (tail -5 $(5); exit 1)
endef

# $(call level_slack_rules,NAME,TIMER[,SETTINGS]): one log for each level,
# corner and extraction, and the list of them as LEVEL_SLACK_NAME
define level_slack_rules
LEVEL_SLACK_$(1) := $(foreach level,$(VIEWS_STA_LEVELS),$(foreach corner,$(VIEWS_STA_CORNERS),$(foreach extraction,signoff flow,\
	$(VIEWS_STA_TIMERS)/$(1)_$(level)_$(corner)_$(extraction).log)))
$(VIEWS_STA_TIMERS)/$(1)_%.log: $(VIEWS_STA)/inputs scripts/level_slack.tcl $(3)
	$$(call level_slack,$(2),$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*)),$$(word 3,$$(subst _, ,$$*)),$$@,$(if $(3),AFTER_SDC=$(3)))
endef

# the figures, a line each
level_slack_table = grep -H '^FIGURE' $(1) | sed -e 's|^$(VIEWS_STA_TIMERS)/||' -e 's|\.log:FIGURE| |'

$(eval $(call level_slack_rules,open,openroad -exit -no_splash))

.PHONY: timers-revb
timers-revb: $(LEVEL_SLACK_open)
	$(call level_slack_table,$^)
