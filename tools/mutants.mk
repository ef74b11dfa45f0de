# Surviving mutants of the sign-off draws, settled by proofs and tests

MUTANT_DIR := build/mutants
MUTANT_LIBS = $(SLOW_LIBS) $(SRAM_LIBS)

# a copy of rtl/ with one mutant patched in
$(MUTANT_DIR)/%/rtl/.patched: tests/mutants/%.patch $(wildcard rtl/*.v)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp rtl/*.v $(@D)/
	patch --quiet --no-backup-if-mismatch -d $(dir $(@D)) -p1 < $<
	touch $@

# proofs: $(call mutant_proof,MUTANT,JOB,UNIT,RTL_FILES,BOXES,EXIT)
define mutant_proof
	LIB_FILES='$(MUTANT_LIBS)' BOXES='$(5)' \
	GOLDEN='tests/mutants/units/$(3).v $(4:%=rtl/%)' \
	CANDIDATE='tests/mutants/units/$(3).v $(4:%=$(MUTANT_DIR)/$(1)/rtl/%)' \
	  tools/mutant_proof.sh tools/mutants/$(2).job $(MUTANT_DIR)/$(1)/proof $(6)
endef

proof_inputs = tools/mutants/$(2).job tests/mutants/units/$(3).v $(4:%=rtl/%) \
	$(MUTANT_DIR)/$(1)/rtl/.patched tools/mutant_proof.sh

# units: the module files under rtl/ and the modules left as boxes
TRANSPOSE_RTL := lane_transpose.v clock_gate.v
FRONT_RTL := recon.v distributor.v row_bus.v clock_gate.v
RECON_RTL := recon.v clock_gate.v
MERGER_RTL := merger.v code_buffer.v sram_code.v clock_gate.v
SLOT_RTL := lane_coefstore.v lane_colpass.v lane_zigzag.v lane_control.v lane_dct8.v clock_gate.v
SLOT_BOXES := lane_dct8
SCALE_RULE_RTL = $(LANE_RTL:rtl/%=%)
SCALE_RULE_BOXES := lane_rowpass lane_transpose lane_colpass lane_coefstore

# each mutant's unit, its files and its boxes
top_8_UNIT := transpose_unit
top_8_RTL := $(TRANSPOSE_RTL)
top_3_UNIT := front_unit
top_3_RTL := $(FRONT_RTL)
top_109_UNIT := recon_unit
top_109_RTL := $(RECON_RTL)
top_5_UNIT := merger_unit
top_5_RTL := $(MERGER_RTL)
top_104_UNIT := slot_unit
top_104_RTL := $(SLOT_RTL)
top_104_BOXES := $(SLOT_BOXES)
lane_9_UNIT := slot_unit
lane_9_RTL := $(SLOT_RTL)
lane_9_BOXES := $(SLOT_BOXES)
$(foreach name,lane_15 lane_17 top_92,$(eval $(name)_UNIT := lane_scale_rule))
$(foreach name,lane_15 lane_17 top_92,$(eval $(name)_RTL = $$(SCALE_RULE_RTL)))
$(foreach name,lane_15 lane_17 top_92,$(eval $(name)_BOXES := $(SCALE_RULE_BOXES)))

define proof_rule
$(MUTANT_DIR)/$(1)/proof/verdict.txt: $$(call proof_inputs,$(1),$(1),$$($(1)_UNIT),$$($(1)_RTL))
	$$(call mutant_proof,$(1),$(1),$$($(1)_UNIT),$$($(1)_RTL),$$($(1)_BOXES),0)
endef

# Proofs that hold, and attempts that have found no proof yet (runs
# mutants-1). An attempt fails its target, so run them with make -k.
MUTANT_PROOFS := top_8
MUTANT_ATTEMPTS := top_3 top_5 top_109 top_104 top_92 lane_9 lane_15 lane_17

$(foreach name,$(MUTANT_PROOFS) $(MUTANT_ATTEMPTS),$(eval $(call proof_rule,$(name))))

# the lane's room rule, on the RTL and on mutant lane_4
LANE_ROOM_BENCH := tests/mutants/lane_room_tb.sv
LANE_ROOM_MODELS := tb/models/ICGx1_ASAP7_75t_L.v
LANE_ROOM_FAILURE := row_room is high while the transpose stores hold rows

# $(call lane_room_run,RTL_FILES,LOG)
define lane_room_run
	$(SIM4) --top lane_room_tb +seed=1 $(LANE_ROOM_MODELS) $(1) $(LANE_ROOM_BENCH) > $(2).four_state 2>&1; \
	  echo "exit $$?" >> $(2).four_state
	rm -rf $(2).verilator
	$(VERILATOR) -j 4 --top-module lane_room_tb -Mdir $(2).verilator -o bench -Wno-fatal -Wno-lint -Wno-style \
	  $(LANE_ROOM_MODELS) $(1) $(LANE_ROOM_BENCH) > $(2).build 2>&1 || (tail -20 $(2).build; exit 1)
	$(2).verilator/bench +seed=1 > $(2).two_state 2>&1; echo "exit $$?" >> $(2).two_state
endef

$(MUTANT_DIR)/lane_room/rtl.log: $(LANE_ROOM_BENCH) $(LANE_ROOM_MODELS) $(LANE_RTL)
	mkdir -p $(@D)
	$(call lane_room_run,$(LANE_RTL),$@)
	for run in four_state two_state; do \
	  tail -n 3 $@.$$run; grep -q '^BENCH PASS' $@.$$run && grep -q '^exit 0' $@.$$run || exit 1; \
	done
	cat $@.four_state $@.two_state > $@

$(MUTANT_DIR)/lane_room/lane_4.log: $(LANE_ROOM_BENCH) $(LANE_ROOM_MODELS) $(MUTANT_DIR)/lane_4/rtl/.patched
	mkdir -p $(@D)
	$(call lane_room_run,$(LANE_RTL:rtl/%=$(MUTANT_DIR)/lane_4/rtl/%),$@)
	for run in four_state two_state; do \
	  tail -n 3 $@.$$run; grep -q '$(LANE_ROOM_FAILURE)' $@.$$run && ! grep -q '^BENCH PASS' $@.$$run || exit 1; \
	done
	grep -q '^exit [1-9]' $@.four_state
	cat $@.four_state $@.two_state > $@

MUTANT_TESTS := $(MUTANT_DIR)/lane_room/rtl.log $(MUTANT_DIR)/lane_room/lane_4.log

.PHONY: mutants-settle mutants-settle-bad mutants-open
mutants-settle: $(MUTANT_PROOFS:%=$(MUTANT_DIR)/%/proof/verdict.txt) $(MUTANT_TESTS)
	@echo "settled: $(MUTANT_PROOFS) by proof, lane_4 by the room test"

mutants-open: $(MUTANT_ATTEMPTS:%=$(MUTANT_DIR)/%/proof/verdict.txt)

# The proof set-up must refute a mutant that is not equivalent: row 6 of
# the store reloads on every write, the same change one row lower.
mutants-settle-bad: $(call proof_inputs,top_8_bad,top_8,transpose_unit,$(TRANSPOSE_RTL))
	$(call mutant_proof,top_8_bad,top_8,transpose_unit,$(TRANSPOSE_RTL),,1)
	grep -q 'Verdict: NOT-EQUIVALENT' $(MUTANT_DIR)/top_8_bad/proof/verdict.txt
