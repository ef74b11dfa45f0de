# Revision B1's bench, cases and design file

REVB1_BENCH_PATCH := eco/slice_number_tb.patch
REVB1_BENCH := build/revb1/tb/rawenc_tb.sv
REVB1_CASES := build/revb1/cases
REVB1_TOP_CONFIG ?= flow/top_revb1/config.mk
REVB1_TOP_SDC ?= $(TOP_SDC)
REVB1_RUNS := workload dense onelane quality backpressure gaps worst saturate config framing slice_number ring_reset
REVB1_MODELS := eco/models/fakeram_256x128.v eco/models/fakeram7_128x64.v tb/models/ICGx1_ASAP7_75t_L.v

# The bench's change is a patch on a copy, as the RTL's is.
$(REVB1_BENCH): tb/rawenc_tb.sv $(REVB1_BENCH_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp tb/rawenc_tb.sv $@
	patch --quiet --no-backup-if-mismatch -d build/revb1 -p1 < $(REVB1_BENCH_PATCH)

# Release runs keep their committed beats, images and script, and the model
# writes their expected words again with the slice numbers. It first has to
# give each committed expect.hex with the numbers off. The slice_number run
# is written afresh.
$(REVB1_CASES)/.made: model/rawenc_model.py model/make_cases.py $(wildcard tests/cases/*/*)
	rm -rf $(@D)
	python3 model/make_cases.py $(@D) --slice-numbers --replay tests/cases --jobs 4
	touch $@

# Release 1.1's design file at revision B's period and flow settings, then
# revision B1's RTL, bench, cases and flow configuration. The slice_number
# run takes the place of core_reset, whose steps it starts with, to stay
# within twelve runs.
$(REVB1_DESIGN): $(ECO_DESIGN) $(REVB1_RTL_DIR)/.patched $(REVB1_BENCH) $(REVB1_CASES)/.made scripts/grade_design.py mk/revb1_bench.mk
	mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@.tmp --period-ns $(REVB_PERIOD_NS) \
	  --flow-config $(REVB1_TOP_CONFIG) --flow-sdc $(REVB1_TOP_SDC)
	sed -e 's#"$(ECO_RTL_DIR)/#"$(REVB1_RTL_DIR)/#' -e 's#"tb/rawenc_tb.sv"#"$(REVB1_BENCH)"#' \
	  -e 's#"tests/cases"#"$(REVB1_CASES)"#' -e 's#"+test=core_reset"#"+test=slice_number"#' $@.tmp > $@
	rm $@.tmp
	! grep -n '"$(ECO_RTL_DIR)/\|"tb/rawenc_tb.sv"\|"tests/cases"\|core_reset' $@
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  assert design["bench"]["plusargs"] == ["+test=" + run for run in sys.argv[2:]], design["bench"]["plusargs"]' \
	  $@ $(REVB1_RUNS)

.PHONY: revb1-rtl revb1-cases revb1-bench revb1-bench-bad revb1-bench-four-state revb1-groups
.PHONY: model-cases-check model-cases-bad

revb1-rtl: $(REVB1_DESIGN)
revb1-cases: $(REVB1_CASES)/.made

# $(call revb1_bench_build,FOLDER,RTL_DIR)
define revb1_bench_build
	mkdir -p $(1)
	$(VERILATOR) -j 4 --top-module rawenc_tb -Mdir $(1) -o bench --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DSRAM_CLOCK_CHECK $(2)/*.v $(REVB1_MODELS) $(REVB1_BENCH) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

build/revb1/bench/bench: $(REVB1_RTL_DIR)/.patched $(REVB1_MODELS) $(REVB1_BENCH)
	$(call revb1_bench_build,$(@D),$(REVB1_RTL_DIR))

build/revb1/bench_bad/bench: $(ECO_RTL_DIR)/.patched $(REVB1_MODELS) $(REVB1_BENCH)
	$(call revb1_bench_build,$(@D),$(ECO_RTL_DIR))

# Every run on the patched RTL, each to BENCH PASS as its last line before
# the simulator's own report. All runs are tried before the target fails.
revb1-bench: build/revb1/bench/bench $(REVB1_CASES)/.made
	status=0; \
	for run in $(REVB1_RUNS); do \
	  build/revb1/bench/bench +test=$$run +period_ns=$(REVB_PERIOD_NS) > build/revb1/bench/$$run.log 2>&1 \
	    && [ "$$(grep -v '^- ' build/revb1/bench/$$run.log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q 'BENCH FAIL' build/revb1/bench/$$run.log; \
	  if [ $$? = 0 ]; then \
	    grep -h '^rawenc_tb .*: slice numbers\|^FIGURE' build/revb1/bench/$$run.log; \
	  else \
	    echo "revb1-bench: $$run failed"; tail -3 build/revb1/bench/$$run.log; status=1; \
	  fi; \
	done; \
	exit $$status

# Three broken copies of revision B1's counter: the wrap goes to 0, the core
# reset leaves the count, and the count advances on header word 0, so that
# word 1 carries the value after the advance.
REVB1_FAULTS := wrap_zero reset_kept early
revb1_fault_wrap_zero := s/4'd15 ? 4'd1 :/4'd15 ? 4'd0 :/
revb1_fault_reset_kept := s/slice_number <= 4'd0;/slice_number <= slice_number;/
revb1_fault_early := s/else if (back_valid \&\& back_header1)/else if (back_valid \&\& back_kind == KIND_HEADER0)/

build/revb1/fault_%/rtl/.patched: $(REVB1_RTL_DIR)/.patched mk/revb1_bench.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(REVB1_RTL_DIR)/*.v $(@D)/
	sed -i "$(revb1_fault_$*)" $(@D)/merger.v
	! cmp -s $(REVB1_RTL_DIR)/merger.v $(@D)/merger.v
	touch $@

build/revb1/fault_%/bench: build/revb1/fault_%/rtl/.patched $(REVB1_MODELS) $(REVB1_BENCH)
	$(call revb1_bench_build,$(@D),$(@D)/rtl)

# The core reset run's numbered case under the name slice_number, which
# passes word for word but has no wrap
build/revb1/short_cases/.made: $(REVB1_CASES)/.made
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(REVB1_CASES)/core_reset $(@D)/slice_number
	touch $@

# The same runs on release 1.1's RTL, whose header word 1 carries no slice
# number. Every run must stop on the first slice whose number is not 0. The
# release's own cases agree with that RTL word for word, and the run must
# still fail because they hold no slice number. Each broken counter must
# fail the slice_number run on a slice number, and the patched RTL must fail
# it on a case without the wraps.
revb1-bench-bad: build/revb1/bench_bad/bench $(REVB1_FAULTS:%=build/revb1/fault_%/bench) build/revb1/bench/bench \
	$(REVB1_CASES)/.made build/revb1/short_cases/.made
	status=0; \
	for run in $(REVB1_RUNS); do \
	  build/revb1/bench_bad/bench +test=$$run +period_ns=$(REVB_PERIOD_NS) > build/revb1/bench_bad/$$run.log 2>&1; \
	  if grep -m1 '^BENCH FAIL .*carries slice number 0, expected [1-9]' build/revb1/bench_bad/$$run.log; then :; \
	  else echo "revb1-bench-bad: $$run did not fail on a slice number"; tail -3 build/revb1/bench_bad/$$run.log; status=1; fi; \
	done; \
	build/revb1/bench_bad/bench +test=workload +cases=tests/cases +period_ns=$(REVB_PERIOD_NS) > build/revb1/bench_bad/release.log 2>&1; \
	grep -m1 '^BENCH FAIL .*holds no slice numbers' build/revb1/bench_bad/release.log || \
	  { echo "revb1-bench-bad: the release's workload case passed"; tail -3 build/revb1/bench_bad/release.log; status=1; }; \
	for fault in $(REVB1_FAULTS); do \
	  build/revb1/fault_$$fault/bench +test=slice_number +period_ns=$(REVB_PERIOD_NS) > build/revb1/fault_$$fault/run.log 2>&1; \
	  if grep -m1 '^BENCH FAIL .*carries slice number' build/revb1/fault_$$fault/run.log; then :; \
	  else echo "revb1-bench-bad: $$fault did not fail on a slice number"; tail -3 build/revb1/fault_$$fault/run.log; status=1; fi; \
	done; \
	build/revb1/bench/bench +test=slice_number +cases=build/revb1/short_cases +period_ns=$(REVB_PERIOD_NS) \
	  > build/revb1/short_cases/run.log 2>&1; \
	grep -m1 '^BENCH FAIL .* 0 wraps and .*expected two wraps' build/revb1/short_cases/run.log || \
	  { echo "revb1-bench-bad: the slice_number run passed without a wrap"; tail -3 build/revb1/short_cases/run.log; status=1; }; \
	exit $$status

# A release case whose expect.hex has one word changed, and a copy of the
# model that puts the field one bit low, which the replay must refuse.
REVB1_REPLAY_BAD := build/revb1/replay_bad
model-cases-bad: model/rawenc_model.py model/make_cases.py
	rm -rf $(REVB1_REPLAY_BAD)
	mkdir -p $(REVB1_REPLAY_BAD)/source $(REVB1_REPLAY_BAD)/model
	cp -r tests/cases/gaps $(REVB1_REPLAY_BAD)/source/
	sed -i '3s/^0/1/' $(REVB1_REPLAY_BAD)/source/gaps/expect.hex
	! cmp -s tests/cases/gaps/expect.hex $(REVB1_REPLAY_BAD)/source/gaps/expect.hex
	! python3 model/make_cases.py $(REVB1_REPLAY_BAD)/edited gaps --slice-numbers --replay $(REVB1_REPLAY_BAD)/source \
	  > $(REVB1_REPLAY_BAD)/edited.log 2>&1
	grep -m1 'ScriptError: .*gaps: the model no longer gives its expect.hex' $(REVB1_REPLAY_BAD)/edited.log
	cp model/*.py $(REVB1_REPLAY_BAD)/model/
	sed -i 's/^SLICE_NUMBER_SHIFT = 36$$/SLICE_NUMBER_SHIFT = 35/' $(REVB1_REPLAY_BAD)/model/rawenc_model.py
	grep -q '^SLICE_NUMBER_SHIFT = 35$$' $(REVB1_REPLAY_BAD)/model/rawenc_model.py
	! python3 $(REVB1_REPLAY_BAD)/model/make_cases.py $(REVB1_REPLAY_BAD)/shifted gaps --slice-numbers --replay tests/cases \
	  > $(REVB1_REPLAY_BAD)/shifted.log 2>&1
	grep -m1 'ScriptError: .*gaps: slice numbers change more than bits 39:36 of header word 1' $(REVB1_REPLAY_BAD)/shifted.log

# Every run again in the four-state simulator of the tool settings
REVB1_FOUR_STATE := build/revb1/four_state
revb1-bench-four-state: $(REVB1_RTL_DIR)/.patched $(REVB1_MODELS) $(REVB1_BENCH) $(REVB1_CASES)/.made
	mkdir -p $(REVB1_FOUR_STATE)
	ls $(REVB1_RTL_DIR)/*.v $(REVB1_MODELS) $(REVB1_BENCH) > $(REVB1_FOUR_STATE)/files.f
	echo '+define+SRAM_CLOCK_CHECK' >> $(REVB1_FOUR_STATE)/files.f
	status=0; \
	for run in $(REVB1_RUNS); do \
	  $(SIM4) -f $(REVB1_FOUR_STATE)/files.f --top rawenc_tb +test=$$run +period_ns=$(REVB_PERIOD_NS) \
	    > $(REVB1_FOUR_STATE)/$$run.log 2>&1 && grep -q '^BENCH PASS' $(REVB1_FOUR_STATE)/$$run.log \
	    && ! grep -q 'BENCH FAIL' $(REVB1_FOUR_STATE)/$$run.log; \
	  if [ $$? = 0 ]; then grep -h '^rawenc_tb .*: slice numbers' $(REVB1_FOUR_STATE)/$$run.log; \
	  else echo "revb1-bench-four-state: $$run failed"; tail -3 $(REVB1_FOUR_STATE)/$$run.log; status=1; fi; \
	done; \
	exit $$status

# sign-off groups on the sources of revision B1
revb1-groups: $(REVB1_DESIGN)
	signoff run signoff/rawenc_revb1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_revb1

# The release cases written afresh by the model, with the slice numbers off,
# must equal the committed ones. It takes about two minutes on four cores.
model-cases-check: model/rawenc_model.py model/make_cases.py
	rm -rf build/revb1/release_cases
	python3 model/make_cases.py build/revb1/release_cases --jobs 4
	diff -r -x README.rst tests/cases build/revb1/release_cases
