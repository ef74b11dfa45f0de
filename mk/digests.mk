# Release 1.3's layout digests, and the check that holds revision B to them

DIGESTS := eco/release_1.3.digests
DIGESTS_SOURCE := release 1.3's build (commit ba5fe60)
DIGESTS_SCRIPT := scripts/layout_digests.py
DIGESTS_WORK := build/digests
DIGESTS_LEFS := $(addprefix --lef ,$(CELL_LEFS))
DIGESTS_CHECK = python3 $(DIGESTS_SCRIPT) check --digests $(DIGESTS) $(DIGESTS_LEFS)

DIGESTS_REVB_TOP_DEF := $(REVB_TOP_RESULTS)/6_final.def
DIGESTS_REVB_LANE_DEF := $(REVB_LANE_RESULTS)/6_final.def

digests_revb = $(DIGESTS_CHECK) --profile base --top $(DIGESTS_REVB_TOP_DEF) --lane $(DIGESTS_REVB_LANE_DEF)

.PHONY: digests-revb digests-bad digests-release

# This checks the layouts that stand in build/ and never remakes them.
digests-revb: $(DIGESTS) $(DIGESTS_SCRIPT)
	$(digests_revb)

# The stamp depends on the layouts. Revision B1's change, a change of metal
# on revision B's routed top, took it as a prerequisite so that it started
# only from a base that matched.
REVB_DIGESTS_OK := $(DIGESTS_WORK)/revb.ok

$(REVB_DIGESTS_OK): $(DIGESTS_REVB_TOP_DEF) $(DIGESTS_REVB_LANE_DEF) $(DIGESTS) $(DIGESTS_SCRIPT)
	mkdir -p $(@D)
	set -o pipefail; $(digests_revb) | tee $(@:.ok=.log)
	touch $@

# Bad copies of revision B's top. The base profile must fail on a cell moved
# by one site, and the metal profile on a moved M5 wire and on a moved via
# between M4 and M5. A moved M3 wire is the control: the metal profile must
# pass it and count one shape removed and one added.
DIGESTS_BAD := $(DIGESTS_WORK)/bad
DIGESTS_CONTROL := ^top layer M3 .*1 removed, 1 added

digests_expect = $(DIGESTS_CHECK) --partial --profile $(1) --top $(DIGESTS_BAD)/$(2).def --against $(DIGESTS_REVB_TOP_DEF) \
	  > $(DIGESTS_BAD)/$(2).log; status=$$?; cat $(DIGESTS_BAD)/$(2).log; \
	if [ $$status -ne $(3) ] || ! grep -Eq '$(4)' $(DIGESTS_BAD)/$(2).log; then \
	  echo "digests-bad: $(2) under the $(1) profile did not end as expected (exit $$status)"; exit 1; fi

digests-bad: $(DIGESTS) $(DIGESTS_SCRIPT) scripts/move_def_shape.py
	mkdir -p $(DIGESTS_BAD)
	python3 scripts/move_def_shape.py --cell $(DIGESTS_REVB_TOP_DEF) $(DIGESTS_BAD)/cell_moved.def
	python3 scripts/move_def_shape.py --wire M5 $(DIGESTS_REVB_TOP_DEF) $(DIGESTS_BAD)/m5_moved.def
	python3 scripts/move_def_shape.py --via VIA45 $(DIGESTS_REVB_TOP_DEF) $(DIGESTS_BAD)/via45_moved.def
	python3 scripts/move_def_shape.py --wire M3 $(DIGESTS_REVB_TOP_DEF) $(DIGESTS_BAD)/m3_moved.def
	$(call digests_expect,base,cell_moved,1,^FAIL: .*top components)
	$(call digests_expect,metal,m5_moved,1,^FAIL: .*top layer M5)
	$(call digests_expect,metal,via45_moved,1,^FAIL: .*top layer V4)
	$(call digests_expect,metal,m3_moved,0,$(DIGESTS_CONTROL))
	rm -f $(DIGESTS_BAD)/*.def
	@echo "digests-bad: every bad copy failed and the control passed"

# Regenerates the committed digests from a release's build folder
digests-release:
	@test -n "$(RELEASE_BUILD)" || { echo "digests-release: give RELEASE_BUILD=<the release's build folder>"; exit 1; }
	python3 $(DIGESTS_SCRIPT) write $(DIGESTS_LEFS) \
	  --top $(patsubst build/%,$(RELEASE_BUILD)/%,$(DIGESTS_REVB_TOP_DEF)) \
	  --lane $(patsubst build/%,$(RELEASE_BUILD)/%,$(DIGESTS_REVB_LANE_DEF)) \
	  --source "$(DIGESTS_SOURCE)" --command "make digests-release RELEASE_BUILD=<build folder>" \
	  --output $(DIGESTS)
