# Unit test of the top level against the reference model.
#   make -f tests/top/Makefile replay   top with stand-in lanes that play back the model
#   make -f tests/top/Makefile lanes    top with the lane RTL
#   make -f tests/top/Makefile four-state SIM4='...'   the same in a four-state simulator
# Each runs the case three times: steady, with input gaps, and with output
# backpressure.

SHELL := /bin/bash

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CASE ?= workload
BUILD := $(ROOT)/build/top_rtl
DUMP := $(BUILD)/dump/$(CASE)

TOP_RTL := $(addprefix $(ROOT)/rtl/,rawenc.v reset_sync.v sync_bit.v stage_writer.v recon.v \
	distributor.v row_bus.v code_buffer.v rate_control.v merger.v config_core.v config_ring.v \
	sram_stage.v sram_code.v clock_gate.v)
MODELS := $(addprefix $(ROOT)/tb/models/,fakeram_256x128.v fakeram7_128x64.v ICGx1_ASAP7_75t_L.v)
LANE_RTL := $(ROOT)/rtl/rawenc_lane.v $(sort $(wildcard $(ROOT)/rtl/lane_*.v))
REPLAY := $(ROOT)/tests/top/lane_replay.sv
BENCH := $(ROOT)/tests/top/top_unit_tb.sv

RUNS := +gaps=100+ready=100 +gaps=70+ready=100 +gaps=100+ready=40
PLUSARGS = +case=$(ROOT)/tests/cases/$(CASE) +dump=$(DUMP)

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	--top-module top_unit_tb

.PHONY: replay lanes four-state dump

dump: $(DUMP)/top_rows.txt

$(DUMP)/top_rows.txt: $(ROOT)/model/rawenc_model.py $(ROOT)/model/dump_lane.py $(wildcard $(ROOT)/tests/cases/$(CASE)/*)
	python3 $(ROOT)/model/dump_lane.py $(CASE) $(DUMP)

$(BUILD)/replay/sim: $(TOP_RTL) $(MODELS) $(REPLAY) $(BENCH)
	$(VERILATOR) $(VERILATOR_FLAGS) -DLANE_REPLAY -Mdir $(BUILD)/replay -o sim $^

$(BUILD)/lanes/sim: $(TOP_RTL) $(MODELS) $(LANE_RTL) $(BENCH)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BUILD)/lanes -o sim $^

replay lanes: %: $(BUILD)/%/sim dump
	@set -eo pipefail; for run in $(RUNS); do \
	  echo "== $@ $$run"; \
	  $(BUILD)/$@/sim $(PLUSARGS) $$(echo $$run | sed 's/+/ +/g') | grep -E "ERROR|FIGURE|PASS|FAIL|passed"; \
	done

# The four-state simulator is named by the caller, for example through the
# tool settings; without it the run fails.
four-state: dump
	@test -n "$(SIM4)" || { echo "four-state: SIM4 names no simulator"; exit 1; }
	@set -eo pipefail; for run in $(RUNS); do \
	  echo "== $@ $$run"; \
	  $(SIM4) $(TOP_RTL) $(MODELS) $(LANE_RTL) $(BENCH) --top top_unit_tb $(PLUSARGS) \
	    $$(echo $$run | sed 's/+/ +/g') | grep -E "ERROR|FIGURE|PASS|FAIL|passed"; \
	done
