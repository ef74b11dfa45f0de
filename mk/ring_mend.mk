# The register ring's reset mended, as a patch on copies of the RTL:
# revision B1's for revision B2, release 1.1's for the grade's second top

$(REVB2_RTL_DIR)/.patched: $(REVB1_RTL_DIR)/.patched $(RING_PATCH)
	rm -rf $(REVB2_RTL_DIR)
	mkdir -p $(REVB2_RTL_DIR)
	cp $(REVB1_RTL_DIR)/*.v $(REVB2_RTL_DIR)/
	patch --quiet --no-backup-if-mismatch -d $(dir $(REVB2_RTL_DIR)) -p1 < $(RING_PATCH)
	touch $@

$(REVB2_TOP_RTL): $(REVB2_RTL_DIR)/.patched

$(GRADEB_RTL_DIR)/.patched: $(ECO_RTL_DIR)/.patched $(RING_PATCH)
	rm -rf $(GRADEB_RTL_DIR)
	mkdir -p $(GRADEB_RTL_DIR)
	cp $(ECO_RTL_DIR)/*.v $(GRADEB_RTL_DIR)/
	patch --quiet --no-backup-if-mismatch -d $(dir $(GRADEB_RTL_DIR)) -p1 < $(RING_PATCH)
	touch $@

$(GRADEB_TOP_RTL): $(GRADEB_RTL_DIR)/.patched

.PHONY: ring-rtl
ring-rtl: $(REVB2_RTL_DIR)/.patched $(GRADEB_RTL_DIR)/.patched

# Revision B2's lane is revision B's routed tile. Its design file is
# revision B's, with the tile constraints that restore the budgets.
REVB2_LANE_SDC := constraints/rawenc_lane_revb2_func.sdc
REVB2_LANE_DESIGN := build/revb2/rawenc_lane.json

$(REVB2_LANE_DESIGN): designs/rawenc_lane.json $(ECO_RTL_DIR)/.patched scripts/grade_design.py mk/ring_mend.mk
	mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@ --period-ns $(REVB_PERIOD_NS) --bench-rtl $(ECO_RTL_DIR) \
	  --models eco/models --define SRAM_CLOCK_CHECK --flow-config $(REVB_LANE_CONFIG) --flow-sdc $(REVB2_LANE_SDC)

# Own checks of revision B2: flat timing at 889 ps with both loops, Vt
# share, scan shift through every chain, the four-state reset check with
# the status read in the first ring cycle after power-on, each SRAM's clock
# lead, and the floorplan with its spare grid. The scale round trip is not
# run: its expected words carry no slice number, and the rate loop is
# release 1.1's, which round-trip-1g2b runs with the same ring.
.PHONY: checks-revb2 flat-timing-revb2 vt-share-revb2 scan-shift-revb2 reset-xcheck-revb2
.PHONY: sram-clocks-revb2 check-floorplan-top-revb2 reset-xcheck-ring-bad
checks-revb2: flat-timing-revb2 vt-share-revb2 scan-shift-revb2 reset-xcheck-revb2 \
	sram-clocks-revb2 check-floorplan-top-revb2

flat-timing-revb2: build/flat/revb2/flat_ss.rpt build/flat/revb2/flat_ff.rpt

vt-share-revb2: $(REVB2_TOP_RESULTS)/6_final.v
	tclsh scripts/vt_share.tcl $(REVB2_TOP_RESULTS)/6_final.v

scan-shift-revb2: $(REVB2_TOP_RESULTS)/6_final.v $(REVB_LANE_RESULTS)/6_final.v
	OUT=build/scan/revb2 SRAM_MODELS='eco/models/fakeram*.v' SIM_DEFINES=-DSRAM_CLOCK_CHECK $(scan_shift) top $^

REVB2_SOURCES = RTL='$(REVB2_RTL_DIR)/*.v' MODELS='tb/models/ICGx1_ASAP7_75t_L.v eco/models/*.v'

reset-xcheck-revb2: $(REVB2_RTL_DIR)/.patched
	$(REVB2_SOURCES) DEFINES='SRAM_CLOCK_CHECK SLICE_NUMBER RING_STATUS_KEPT' \
	  OUT=build/probe/reset_xcheck_revb2 SIM4='$(SIM4)' scripts/reset_xcheck.sh

sram-clocks-revb2: $(REVB2_TOP_RESULTS)/6_final.odb flow/scripts/sram_clocks.tcl
	$(call sram_clocks,$(REVB2_TOP_RESULTS),$(REVB2_TOP_SDC),$(SRAM_LEAD_PS),$(REVB2_TOP_FAST_LIBS),build/check/revb2/sram_clocks_ff.log) \
	  || (tail -15 build/check/revb2/sram_clocks_ff.log; exit 1)
	grep -E '^SRAM|^sram_clocks' build/check/revb2/sram_clocks_ff.log

check-floorplan-top-revb2: $(REVB2_TOP_LEGAL_DEF)
	$(call check_floorplan,top,$(REVB2_TOP_LEGAL_DEF),$(CELL_LEFS) $(SRAM_LEFS) $(REVB_LANE_ABSTRACT)/rawenc_lane.lef,$(REVB2_TOP_CONFIG))

# A copy of revision B2's RTL whose status is never cleared, so that it is
# unknown from power-on until the core's first copy: the four-state check
# must fail on the status read after power-on.
reset-xcheck-ring-bad: $(REVB2_RTL_DIR)/.patched
	rm -rf build/probe/revb2_status_unset && mkdir -p build/probe/revb2_status_unset
	cp $(REVB2_RTL_DIR)/*.v build/probe/revb2_status_unset/
	sed -i "s/status <= 30'd0;/status <= status;/" build/probe/revb2_status_unset/config_ring.v
	! grep -q "status <= 30'd0;" build/probe/revb2_status_unset/config_ring.v
	! RTL='build/probe/revb2_status_unset/*.v' MODELS='tb/models/ICGx1_ASAP7_75t_L.v eco/models/*.v' \
	  DEFINES='SRAM_CLOCK_CHECK SLICE_NUMBER RING_STATUS_KEPT' \
	  OUT=build/probe/reset_xcheck_ring_bad SIM4='$(SIM4)' scripts/reset_xcheck.sh
	grep -m1 '^BENCH FAIL reset_xcheck (status after power-on)' build/probe/reset_xcheck_ring_bad/run.log

# The same on the grade's second top, at 833 ps
.PHONY: checks-1g2b flat-timing-1g2b vt-share-1g2b scan-shift-1g2b reset-xcheck-1g2b round-trip-1g2b check-floorplan-top-1g2b
checks-1g2b: flat-timing-1g2b vt-share-1g2b scan-shift-1g2b reset-xcheck-1g2b round-trip-1g2b check-floorplan-top-1g2b

flat-timing-1g2b: build/flat/1g2b/flat_ss.rpt build/flat/1g2b/flat_ff.rpt

vt-share-1g2b: $(GRADEB_TOP_RESULTS)/6_final.v
	tclsh scripts/vt_share.tcl $(GRADEB_TOP_RESULTS)/6_final.v

scan-shift-1g2b: $(GRADEB_TOP_RESULTS)/6_final.v $(GRADE_LANE_RESULTS)/6_final.v
	OUT=build/scan/1g2b SRAM_MODELS='eco/models/fakeram*.v' SIM_DEFINES=-DSRAM_CLOCK_CHECK $(scan_shift) top $^

GRADEB_SOURCES = RTL='$(GRADEB_RTL_DIR)/*.v' MODELS='tb/models/ICGx1_ASAP7_75t_L.v eco/models/*.v'

reset-xcheck-1g2b: $(GRADEB_RTL_DIR)/.patched
	$(GRADEB_SOURCES) DEFINES='SRAM_CLOCK_CHECK RING_STATUS_KEPT' \
	  OUT=build/probe/reset_xcheck_1g2b SIM4='$(SIM4)' scripts/reset_xcheck.sh +period_ns=$(GRADE_PERIOD_NS)

round-trip-1g2b: $(GRADEB_RTL_DIR)/.patched
	$(GRADEB_SOURCES) DEFINES=SRAM_CLOCK_CHECK OUT=build/probe/round_trip_1g2b SIM4='$(SIM4)' scripts/round_trip.sh +period_ns=$(GRADE_PERIOD_NS)
	$(GRADEB_SOURCES) DEFINES=SRAM_CLOCK_CHECK OUT=build/probe/round_trip_1g2b VERILATOR='$(VERILATOR)' scripts/round_trip.sh --two-state +period_ns=$(GRADE_PERIOD_NS)

check-floorplan-top-1g2b: $(GRADEB_TOP_LEGAL_DEF)
	$(call check_floorplan,top,$(GRADEB_TOP_LEGAL_DEF),$(CELL_LEFS) $(SRAM_LEFS) $(GRADE_LANE_ABSTRACT)/rawenc_lane.lef,$(GRADEB_TOP_CONFIG))

# sign-off groups of CI on the sources of revision B2, its lane and the
# grade's second top
.PHONY: revb2-groups ci-groups-ring
revb2-groups: $(REVB2_DESIGN)
	signoff run signoff/rawenc_revb2.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_revb2

ci-groups-ring: $(REVB2_LANE_DESIGN) $(GRADEB_DESIGN)
	signoff run signoff/rawenc_lane_revb2.toml --only lock,design -j 2 --out build/signoff/ci_lane_revb2
	signoff run signoff/rawenc_1g2b.toml --only lock,design -j 2 --out build/signoff/ci_1g2b

.PHONY: ring-designs
ring-designs: $(REVB2_LANE_DESIGN) $(REVB2_DESIGN) $(GRADEB_DESIGN)

# Power-on probe of both lines and of release 1.1's RTL: the ring's status
# and the first reload with ring_rst_n released after one to four ring
# edges. It prints a table, and fails only on a run without a readable
# result.
.PHONY: power-on-probe
power-on-probe: $(REVB2_RTL_DIR)/.patched $(GRADEB_RTL_DIR)/.patched $(ECO_RTL_DIR)/.patched
	$(REVB2_SOURCES) DEFINES='SRAM_CLOCK_CHECK SLICE_NUMBER RING_STATUS_KEPT' OUT=build/probe/power_on_revb2 \
	  SIM4='$(SIM4)' VERILATOR='$(VERILATOR)' scripts/power_on_probe.sh $(REVB_PERIOD_NS)
	$(GRADEB_SOURCES) DEFINES='SRAM_CLOCK_CHECK RING_STATUS_KEPT' OUT=build/probe/power_on_1g2b \
	  SIM4='$(SIM4)' VERILATOR='$(VERILATOR)' scripts/power_on_probe.sh $(GRADE_PERIOD_NS)
	RTL='$(ECO_RTL_DIR)/*.v' MODELS='tb/models/ICGx1_ASAP7_75t_L.v eco/models/*.v' DEFINES=SRAM_CLOCK_CHECK \
	  OUT=build/probe/power_on_release_1.1 SIM4='$(SIM4)' VERILATOR='$(VERILATOR)' scripts/power_on_probe.sh $(REVB_PERIOD_NS)
