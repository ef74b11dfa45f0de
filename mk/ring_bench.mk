# Benches, cases and design files of revision B2 and the grade's second top

RING_BENCH_PATCH := eco/ring_reset_tb.patch
REVB2_BENCH := build/revb2/tb/rawenc_tb.sv
REVB2_CASES := build/revb2/cases
REVB2_DESIGN := build/revb2/design.json
REVB2_TOP_CONFIG ?= flow/top_revb2/config.mk
REVB2_RUNS := $(REVB1_RUNS)
GRADEB_BENCH := build/1g2b/tb/rawenc_tb.sv
GRADEB_CASES := build/1g2b/cases
GRADEB_DESIGN := build/1g2b/design.json
GRADEB_TOP_CONFIG ?= flow/top_1g2b/config.mk
GRADEB_RUNS := workload dense onelane quality backpressure gaps worst saturate config framing core_reset ring_reset

# ring_reset's steps that capture right after a ring reset: four of the
# status and two of the defaults
RING_CAPTURE_STEPS := 26

# The steps' patch applies to both lines' benches. Each bench then reads
# its own line's cases: the folder is set here because its line lies in a
# hunk of the slice number patch, which the patch must keep clear of.
$(REVB2_BENCH): tb/rawenc_tb.sv $(REVB1_BENCH_PATCH) $(RING_BENCH_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp tb/rawenc_tb.sv $@
	patch --quiet --no-backup-if-mismatch -d build/revb2 -p1 < $(REVB1_BENCH_PATCH)
	patch --quiet --no-backup-if-mismatch -d build/revb2 -p1 < $(RING_BENCH_PATCH)
	sed -i 's#$(REVB1_CASES)#$(REVB2_CASES)#g' $@
	grep -q '^  string case_root = "$(REVB2_CASES)/";$$' $@
	! grep -n '$(REVB1_CASES)\|tests/cases' $@

$(GRADEB_BENCH): tb/rawenc_tb.sv $(RING_BENCH_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp tb/rawenc_tb.sv $@
	patch --quiet --no-backup-if-mismatch -d build/1g2b -p1 < $(RING_BENCH_PATCH)
	sed -i 's#tests/cases#$(GRADEB_CASES)#g' $@
	grep -q '^    case_dir = {"$(GRADEB_CASES)/", test_name, "/"};$$' $@
	! grep -n 'tests/cases' $@

# Revision B2 replays the release runs with slice numbers as revision B1
# does, and the grade's second top writes them afresh, which must give the
# release's cases. ring_reset is written afresh on both lines.
$(REVB2_CASES)/.made: model/rawenc_model.py model/make_cases.py $(wildcard tests/cases/*/*)
	rm -rf $(@D)
	python3 model/make_cases.py $(@D) --slice-numbers --replay tests/cases --ring-reset-captures --jobs 4
	touch $@

$(GRADEB_CASES)/.made: model/rawenc_model.py model/make_cases.py $(wildcard tests/cases/*/*)
	rm -rf $(@D)
	python3 model/make_cases.py $(@D) --ring-reset-captures --jobs 4
	diff -r -x README.rst -x ring_reset -x .made tests/cases $(@D)
	touch $@

# Release 1.1's design file at revision B's period, then revision B2's RTL,
# bench, cases and flow settings, with slice_number in core_reset's place as
# in revision B1
$(REVB2_DESIGN): $(ECO_DESIGN) $(REVB2_RTL_DIR)/.patched $(REVB2_BENCH) $(REVB2_CASES)/.made scripts/grade_design.py mk/ring_bench.mk
	mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@.tmp --period-ns $(REVB_PERIOD_NS) \
	  --flow-config $(REVB2_TOP_CONFIG) --flow-sdc $(REVB2_TOP_SDC)
	sed -e 's#"$(ECO_RTL_DIR)/#"$(REVB2_RTL_DIR)/#' -e 's#"tb/rawenc_tb.sv"#"$(REVB2_BENCH)"#' \
	  -e 's#"tests/cases"#"$(REVB2_CASES)"#' -e 's#"+test=core_reset"#"+test=slice_number"#' $@.tmp > $@
	rm $@.tmp
	! grep -n '"$(ECO_RTL_DIR)/\|"tb/rawenc_tb.sv"\|"tests/cases"\|core_reset' $@
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  assert design["bench"]["plusargs"] == ["+test=" + run for run in sys.argv[2:]], design["bench"]["plusargs"]' \
	  $@ $(REVB2_RUNS)

# Release 1.1's design file at the grade's period, as the grade's own is
# made, then the second top's RTL, bench, cases and flow settings
$(GRADEB_DESIGN): $(ECO_DESIGN) $(GRADEB_RTL_DIR)/.patched $(GRADEB_BENCH) $(GRADEB_CASES)/.made scripts/grade_design.py mk/ring_bench.mk
	mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@.tmp --period-ns $(GRADE_PERIOD_NS) \
	  --flow-config $(GRADEB_TOP_CONFIG) --flow-sdc $(GRADEB_TOP_SDC)
	sed -e 's#"$(ECO_RTL_DIR)/#"$(GRADEB_RTL_DIR)/#' -e 's#"tb/rawenc_tb.sv"#"$(GRADEB_BENCH)"#' \
	  -e 's#"tests/cases"#"$(GRADEB_CASES)"#' $@.tmp > $@
	rm $@.tmp
	! grep -n '"$(ECO_RTL_DIR)/\|"tb/rawenc_tb.sv"\|"tests/cases"' $@
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  assert design["bench"]["plusargs"] == ["+test=" + run for run in sys.argv[2:]], design["bench"]["plusargs"]' \
	  $@ $(GRADEB_RUNS)

.PHONY: ring-cases ring-bench ring-bench-bad ring-bench-four-state

ring-cases: $(REVB2_CASES)/.made $(GRADEB_CASES)/.made

# $(call ring_bench_build,FOLDER,RTL_DIR,BENCH)
define ring_bench_build
	mkdir -p $(1)
	$(VERILATOR) -j 4 --top-module rawenc_tb -Mdir $(1) -o bench --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DSRAM_CLOCK_CHECK $(2)/*.v $(REVB1_MODELS) $(3) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

build/revb2/bench/bench: $(REVB2_RTL_DIR)/.patched $(REVB1_MODELS) $(REVB2_BENCH)
	$(call ring_bench_build,$(@D),$(REVB2_RTL_DIR),$(REVB2_BENCH))

build/1g2b/bench/bench: $(GRADEB_RTL_DIR)/.patched $(REVB1_MODELS) $(GRADEB_BENCH)
	$(call ring_bench_build,$(@D),$(GRADEB_RTL_DIR),$(GRADEB_BENCH))

# The ring_reset run's capture steps, each of which must report its pass.
# $(call ring_capture_summary,LOG,CASES,TARGET)
define ring_capture_summary
	grep -h '^rawenc_tb: ring_reset_' $(1); \
	steps=$$(grep -c '^ring_reset_status \|^ring_reset_defaults ' $(2)/ring_reset/script.txt); \
	passed=$$(grep -c '^rawenc_tb: ring_reset_[a-z]* (line [0-9]*) passed' $(1)); \
	if [ "$$steps" != $(RING_CAPTURE_STEPS) ] || [ "$$passed" != "$$steps" ]; then \
	  echo "$(3): $(1): $$passed of $$steps capture steps passed, $(RING_CAPTURE_STEPS) expected"; status=1; fi;
endef

# $(call ring_bench_runs,FOLDER,PERIOD_NS,RUNS,CASES)
define ring_bench_runs
	for run in $(3); do \
	  $(1)/bench +test=$$run +period_ns=$(2) > $(1)/$$run.log 2>&1 \
	    && [ "$$(grep -v '^- ' $(1)/$$run.log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q 'BENCH FAIL' $(1)/$$run.log; \
	  if [ $$? = 0 ]; then \
	    grep -h '^rawenc_tb ring_reset seed\|^FIGURE' $(1)/$$run.log; \
	  else \
	    echo "ring-bench: $(1) $$run failed"; tail -3 $(1)/$$run.log; status=1; \
	  fi; \
	done; \
	$(call ring_capture_summary,$(1)/ring_reset.log,$(4),ring-bench)
endef

# Every run of both lines on the mended RTL. All runs are tried before the
# target fails.
ring-bench: build/revb2/bench/bench build/1g2b/bench/bench $(REVB2_CASES)/.made $(GRADEB_CASES)/.made
	status=0; \
	echo 'revision B2:'; \
	$(call ring_bench_runs,build/revb2/bench,$(REVB_PERIOD_NS),$(REVB2_RUNS),$(REVB2_CASES)) \
	echo "the grade's second top:"; \
	$(call ring_bench_runs,build/1g2b/bench,$(GRADE_PERIOD_NS),$(GRADEB_RUNS),$(GRADEB_CASES)) \
	exit $$status

# The ring_reset run on the unmended RTL must stop on the first status
# capture. Shortened copies of the case reach the later captures: without
# the ring cycle 1 captures the run must stop at a ring cycle 2 capture, and
# without those as well at a ring cycle 3 capture, at whichever of its six
# phases reads the cleared status. Without the status steps the run must
# stop at the update's capture, and without the update's capture as well at
# the reload's. The grade's bench reads a fixed case folder, so each copy
# there has a bench of its own.
RING_BAD_CASES := status status2 status3 update reload
ring_bad_filter_status := 1
ring_bad_filter_status2 := !/^ring_reset_status 1 /
ring_bad_filter_status3 := !/^ring_reset_status [12] /
ring_bad_message_status2 := capture in ring cycle 2 after the ring reset: fullness 000000
ring_bad_message_status3 := capture in ring cycle 3 after the ring reset: fullness 000000
ring_bad_step_status2 := ring_reset_status
ring_bad_step_status3 := ring_reset_status
ring_bad_filter_update := !/^ring_reset_status /
ring_bad_filter_reload := !/^ring_reset_status / && !(/^ring_reset_defaults / && !dropped++)
ring_bad_message_status := ring_reset_status (line LINE), capture in ring cycle 1 after the ring reset:
ring_bad_message_update := ring_reset_defaults (line LINE), capture in ring cycle 1 after the ring reset: mode 1 index 3 drain 1234
ring_bad_message_reload := ring_reset_defaults (line LINE), capture in ring cycle 1 after the ring reset: mode 0 index 8 drain 8000
ring_bad_step_status := ring_reset_status
ring_bad_step_update := ring_reset_defaults
ring_bad_step_reload := ring_reset_defaults

build/revb2/bad_%/cases/.made: $(REVB2_CASES)/.made mk/ring_bench.mk
	rm -rf $(@D)
	mkdir -p $(@D)/ring_reset
	cp $(REVB2_CASES)/ring_reset/*.hex $(@D)/ring_reset/
	awk '$(ring_bad_filter_$*)' $(REVB2_CASES)/ring_reset/script.txt > $(@D)/ring_reset/script.txt
	touch $@

build/1g2b/bad_%/cases/.made: $(GRADEB_CASES)/.made mk/ring_bench.mk
	rm -rf $(@D)
	mkdir -p $(@D)/ring_reset
	cp $(GRADEB_CASES)/ring_reset/*.hex $(@D)/ring_reset/
	awk '$(ring_bad_filter_$*)' $(GRADEB_CASES)/ring_reset/script.txt > $(@D)/ring_reset/script.txt
	touch $@

build/revb2/bench_bad/bench: $(REVB1_RTL_DIR)/.patched $(REVB1_MODELS) $(REVB2_BENCH)
	$(call ring_bench_build,$(@D),$(REVB1_RTL_DIR),$(REVB2_BENCH))

build/1g2b/bad_%/rawenc_tb.sv: $(GRADEB_BENCH)
	mkdir -p $(@D)
	sed 's#"$(GRADEB_CASES)/"#"build/1g2b/bad_$*/cases/"#' $< > $@
	grep -q '"build/1g2b/bad_$*/cases/"' $@

build/1g2b/bad_%/bench/bench: $(ECO_RTL_DIR)/.patched $(REVB1_MODELS) build/1g2b/bad_%/rawenc_tb.sv
	$(call ring_bench_build,$(@D),$(ECO_RTL_DIR),build/1g2b/bad_$*/rawenc_tb.sv)

# $(call ring_bad_check,LOG,CASE_FOLDER,VARIANT)
define ring_bad_check
	line=$$(grep -n -m1 '^$(ring_bad_step_$(3)) ' $(2)/ring_reset/script.txt | cut -d: -f1); \
	message='$(ring_bad_message_$(3))'; \
	if [ -n "$$line" ] && grep -m1 -F "BENCH FAIL ring_reset at" $(1) | grep -F "$${message/LINE/$$line}"; then :; \
	else echo "ring-bench-bad: $(1) did not stop on $(ring_bad_step_$(3)) ($(3))"; tail -3 $(1); status=1; fi;
endef

ring-bench-bad: build/revb2/bench_bad/bench build/revb2/bench/bench $(RING_BAD_CASES:%=build/revb2/bad_%/cases/.made) \
	$(RING_BAD_CASES:%=build/1g2b/bad_%/bench/bench) $(RING_BAD_CASES:%=build/1g2b/bad_%/cases/.made)
	status=0; \
	for variant in $(RING_BAD_CASES); do \
	  build/revb2/bench_bad/bench +test=ring_reset +cases=build/revb2/bad_$$variant/cases +period_ns=$(REVB_PERIOD_NS) \
	    > build/revb2/bad_$$variant/run.log 2>&1; \
	  build/1g2b/bad_$$variant/bench/bench +test=ring_reset +period_ns=$(GRADE_PERIOD_NS) \
	    > build/1g2b/bad_$$variant/run.log 2>&1; \
	done; \
	$(foreach variant,$(RING_BAD_CASES),$(call ring_bad_check,build/revb2/bad_$(variant)/run.log,build/revb2/bad_$(variant)/cases,$(variant)) \
	  $(call ring_bad_check,build/1g2b/bad_$(variant)/run.log,build/1g2b/bad_$(variant)/cases,$(variant))) \
	for variant in update reload; do \
	  build/revb2/bench/bench +test=ring_reset +cases=build/revb2/bad_$$variant/cases +period_ns=$(REVB_PERIOD_NS) \
	    > build/revb2/bad_$$variant/mended.log 2>&1; \
	  [ "$$(grep -v '^- ' build/revb2/bad_$$variant/mended.log | tail -n 1)" = "BENCH PASS" ] || \
	    { echo "ring-bench-bad: the $$variant copy fails on the mended RTL too"; tail -3 build/revb2/bad_$$variant/mended.log; status=1; }; \
	done; \
	exit $$status

# The ring_reset run of both lines in the four-state simulator
RING_FOUR_STATE := build/revb2/four_state build/1g2b/four_state
ring-bench-four-state: $(REVB2_RTL_DIR)/.patched $(GRADEB_RTL_DIR)/.patched $(REVB1_MODELS) $(REVB2_BENCH) $(GRADEB_BENCH) \
	$(REVB2_CASES)/.made $(GRADEB_CASES)/.made
	mkdir -p $(RING_FOUR_STATE)
	ls $(REVB2_RTL_DIR)/*.v $(REVB1_MODELS) $(REVB2_BENCH) > build/revb2/four_state/files.f
	ls $(GRADEB_RTL_DIR)/*.v $(REVB1_MODELS) $(GRADEB_BENCH) > build/1g2b/four_state/files.f
	echo '+define+SRAM_CLOCK_CHECK' | tee -a $(RING_FOUR_STATE:%=%/files.f) > /dev/null
	status=0; \
	for line in revb2:$(REVB_PERIOD_NS):$(REVB2_CASES) 1g2b:$(GRADE_PERIOD_NS):$(GRADEB_CASES); do \
	  IFS=: read folder period cases <<< "$$line"; \
	  log=build/$$folder/four_state/ring_reset.log; \
	  $(SIM4) -f build/$$folder/four_state/files.f --top rawenc_tb +test=ring_reset +period_ns=$$period > $$log 2>&1 \
	    && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; \
	  if [ $$? = 0 ]; then grep -h '^rawenc_tb ring_reset seed' $$log; \
	  else echo "ring-bench-four-state: $$folder ring_reset failed"; tail -3 $$log; status=1; fi; \
	  $(call ring_capture_summary,$$log,$$cases,ring-bench-four-state) \
	done; \
	exit $$status
