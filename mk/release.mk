# Release runs side by side

# The budget of the machine that makes the release. Each run's threads and
# memory are pinned in the table, never read off the machine.
RELEASE_CORES ?= 15
RELEASE_MEMORY_GB ?= 47
RELEASE_TABLE := signoff/release_runs.tsv
release_runs = python3 scripts/release_runs.py
# $(call release_flags,FLAGS): the sign-off flags as one argument of the
# scheduler, in the same form for make signoff and for its test. Written
# as two arguments, a flag such as --release is read as the scheduler's own.
release_flags = --signoff-flags='$(1)'

.PHONY: release-plan release-summary release-runs-test release-runs-bad

# the schedule that the table's minutes give on this budget
release-plan: scripts/release_runs.py $(RELEASE_TABLE)
	$(release_runs) plan $(RELEASE_TABLE) --cores $(RELEASE_CORES) --memory-gb $(RELEASE_MEMORY_GB)

# the last make signoff's schedule as a table for its run record
release-summary: scripts/release_runs.py
	$(release_runs) summary build/signoff/release_schedule.tsv

# The release table with a sleep in place of every run, 0.05 s for each of
# its minutes. A lane's sign-off and revision B's top build are made to
# fail. Every other run must still go ahead, but for the own checks that
# need that build. A record checked against a
# smaller budget, and one made from a table without the lanes' waits, must
# both be refused. The second runs on a budget large enough that a top
# would start as soon as its build is done.
RELEASE_TEST := build/check/release
RELEASE_STAND_IN := --cores $(RELEASE_CORES) --memory-gb $(RELEASE_MEMORY_GB) --stand-in 0.05
RELEASE_FAILS := --expect rawenc_lane_1g2=1 --expect build_top_revb=1 --expect checks_revb=-

release-runs-test: scripts/release_runs.py $(RELEASE_TABLE)
	rm -rf $(RELEASE_TEST)
	mkdir -p $(RELEASE_TEST)
	! $(release_runs) run $(RELEASE_TABLE) $(RELEASE_STAND_IN) --fail rawenc_lane_1g2 --fail build_top_revb \
	  $(call release_flags,--release) \
	  --record $(RELEASE_TEST)/schedule.tsv --logs $(RELEASE_TEST)/logs > $(RELEASE_TEST)/run.log
	tail -25 $(RELEASE_TEST)/run.log
	grep -q '^stands in for: signoff run signoff/rawenc_revb2.toml --release -j 7 --out build/signoff/rawenc_revb2$$' \
	  $(RELEASE_TEST)/logs/rawenc_revb2.log
	grep -q '^release_runs: FAIL: 3 of [0-9]* runs failed or were not run: build_top_revb, checks_revb, rawenc_lane_1g2$$' $(RELEASE_TEST)/run.log
	$(release_runs) verify $(RELEASE_TABLE) --cores $(RELEASE_CORES) --memory-gb $(RELEASE_MEMORY_GB) \
	  --record $(RELEASE_TEST)/schedule.tsv $(RELEASE_FAILS)
	$(release_runs) summary $(RELEASE_TEST)/schedule.tsv --stand-in 0.05
	! $(release_runs) verify $(RELEASE_TABLE) --cores 10 --memory-gb $(RELEASE_MEMORY_GB) \
	  --record $(RELEASE_TEST)/schedule.tsv $(RELEASE_FAILS) > $(RELEASE_TEST)/small_budget.log
	grep -m1 'over the budget of 10' $(RELEASE_TEST)/small_budget.log
	sed -E 's/^(rawenc(_revb2?|_1g2b?|_eco)? .*),rawenc_lane(_1g2|_revb2?)?$$/\1/' $(RELEASE_TABLE) > $(RELEASE_TEST)/no_lane_waits.tsv
	! cmp -s $(RELEASE_TABLE) $(RELEASE_TEST)/no_lane_waits.tsv
	$(release_runs) run $(RELEASE_TEST)/no_lane_waits.tsv --cores 40 --memory-gb 200 --stand-in 0.05 \
	  --record $(RELEASE_TEST)/no_lane_waits_schedule.tsv --logs $(RELEASE_TEST)/no_lane_waits_logs > /dev/null
	! $(release_runs) verify $(RELEASE_TABLE) --cores 40 --memory-gb 200 \
	  --record $(RELEASE_TEST)/no_lane_waits_schedule.tsv > $(RELEASE_TEST)/no_lane_waits.log
	grep -m1 'started .* before rawenc_lane.* ended' $(RELEASE_TEST)/no_lane_waits.log

# Tables that must be refused before anything starts: a cycle, a run over
# the budget, a line with a column missing, and a wait for a run that the
# table lacks.
RELEASE_BAD := build/check/release_bad

# $(call release_refused,TABLE,CORES,MESSAGE): exit 2, the message, and no run started
define release_refused
	status=0; $(release_runs) run $(1) --cores $(2) --memory-gb $(RELEASE_MEMORY_GB) \
	  --record $(RELEASE_BAD)/schedule.tsv --logs $(RELEASE_BAD)/logs > $(RELEASE_BAD)/refused.log || status=$$?; \
	  cat $(RELEASE_BAD)/refused.log; test $$status -eq 2
	grep -q -E '$(3)' $(RELEASE_BAD)/refused.log
	test ! -e $(RELEASE_BAD)/schedule.tsv && test ! -e $(RELEASE_BAD)/logs
endef

release-runs-bad: scripts/release_runs.py $(RELEASE_TABLE)
	rm -rf $(RELEASE_BAD)
	mkdir -p $(RELEASE_BAD)
	sed -E 's/^(rawenc_lane .*) build_lane$$/\1 build_lane,rawenc/' $(RELEASE_TABLE) > $(RELEASE_BAD)/cycle.tsv
	sed -E '/^rawenc_eco /s/ [^ ]+$$//' $(RELEASE_TABLE) > $(RELEASE_BAD)/short_line.tsv
	sed -E 's/^(rawenc_1g2 .*),rawenc_lane_1g2$$/\1,rawenc_lane_12g/' $(RELEASE_TABLE) > $(RELEASE_BAD)/unknown_wait.tsv
	$(call release_refused,$(RELEASE_BAD)/cycle.tsv,$(RELEASE_CORES),table refused: the runs wait for each other in a cycle: .*rawenc_lane)
	$(call release_refused,$(RELEASE_TABLE),6,table refused: .*build_lane asks for 8 threads.* budget of 6$$)
	$(call release_refused,$(RELEASE_BAD)/short_line.tsv,$(RELEASE_CORES),table refused: .*short_line.tsv:[0-9]+: unparsed line)
	$(call release_refused,$(RELEASE_BAD)/unknown_wait.tsv,$(RELEASE_CORES),table refused: .*rawenc_1g2 waits for rawenc_lane_12g.* not in the table$$)
