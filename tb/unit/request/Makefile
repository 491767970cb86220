SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT   := ../../..
BUILD  ?= $(ROOT)/build/request
SEED   ?= 1
DEVICE := --85k --package CABGA554 --speed 8
JOBS   ?= 3

PKG    := $(ROOT)/rtl/common/rrs_pkg.sv
PARSER := $(PKG) $(ROOT)/rtl/core/cmd_parser.sv
ENGINE := $(PKG) $(ROOT)/rtl/core/request_slots.sv $(ROOT)/rtl/core/request_engine.sv

.PHONY: all lint sim seeds faults synth ooc clean

all: lint sim faults synth ooc

lint:
	verilator --lint-only -Wall lint.vlt --top-module cmd_parser $(PARSER)
	verilator --lint-only -Wall lint.vlt --top-module request_engine $(ENGINE)

$(BUILD)/sim/tb_cmd_parser: $(PARSER) tb_cmd_parser.sv lint.vlt
	@mkdir -p $(BUILD)/sim
	verilator --binary -j $(JOBS) --timing -Wno-fatal -Wno-lint -Wno-style lint.vlt --top-module tb_cmd_parser \
	  -Mdir $(BUILD)/sim/obj_parser -o ../tb_cmd_parser $(PARSER) tb_cmd_parser.sv > $(BUILD)/sim/parser_build.log 2>&1

$(BUILD)/sim/tb_request_engine: $(ENGINE) tb_request_engine.sv lint.vlt
	@mkdir -p $(BUILD)/sim
	verilator --binary -j $(JOBS) --timing -Wno-fatal -Wno-lint -Wno-style lint.vlt --top-module tb_request_engine \
	  -Mdir $(BUILD)/sim/obj_engine -o ../tb_request_engine $(ENGINE) tb_request_engine.sv > $(BUILD)/sim/engine_build.log 2>&1

sim: $(BUILD)/sim/tb_cmd_parser $(BUILD)/sim/tb_request_engine
	$(BUILD)/sim/tb_cmd_parser +seed=$(SEED) | tee $(BUILD)/sim/parser.log
	grep -q '^PASS' $(BUILD)/sim/parser.log
	$(BUILD)/sim/tb_request_engine +seed=$(SEED) | tee $(BUILD)/sim/engine.log
	grep -q '^PASS' $(BUILD)/sim/engine.log

seeds: $(BUILD)/sim/tb_cmd_parser $(BUILD)/sim/tb_request_engine
	for seed in $$(seq 1 20); do \
	  $(BUILD)/sim/tb_cmd_parser +seed=$$seed > $(BUILD)/sim/parser_seed$$seed.log 2>&1; \
	  grep -q '^PASS' $(BUILD)/sim/parser_seed$$seed.log || { echo "parser seed $$seed failed"; exit 1; }; \
	  $(BUILD)/sim/tb_request_engine +seed=$$seed > $(BUILD)/sim/engine_seed$$seed.log 2>&1; \
	  grep -q '^PASS' $(BUILD)/sim/engine_seed$$seed.log || { echo "engine seed $$seed failed"; exit 1; }; \
	done
	@echo "20 seeds pass"

# each planted fault must make a testbench fail
faults:
	JOBS=$(JOBS) ./faults.sh $(BUILD)/faults

$(BUILD)/cmd_parser.json: $(PARSER)
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/parser_synth.log -p "read_slang $(PARSER) --top cmd_parser; \
	  synth_ecp5 -top cmd_parser -json $@; tee -o $(BUILD)/cmd_parser_stat.txt stat" > /dev/null

$(BUILD)/request_engine.json: $(ENGINE)
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/engine_synth.log -p "read_slang $(ENGINE) --top request_engine; \
	  synth_ecp5 -top request_engine -json $@; tee -o $(BUILD)/request_engine_stat.txt stat" > /dev/null

synth: $(BUILD)/cmd_parser.json $(BUILD)/request_engine.json
	grep -E 'LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4' $(BUILD)/cmd_parser_stat.txt
	grep -E 'LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4' $(BUILD)/request_engine_stat.txt

# both units against the core clock file that scripts/ooc.sh uses
CLOCKS := $(ROOT)/constraints/ooc/core.py

ooc: $(BUILD)/cmd_parser.json $(BUILD)/request_engine.json $(CLOCKS)
	for unit in cmd_parser request_engine; do \
	  nextpnr-ecp5 $(DEVICE) --out-of-context --json $(BUILD)/$$unit.json --pre-pack $(CLOCKS) --seed $(SEED) \
	    --report $(BUILD)/$${unit}_ooc_seed$(SEED).json --log $(BUILD)/$${unit}_ooc_seed$(SEED).log > /dev/null 2>&1 & \
	done; wait
	for unit in cmd_parser request_engine; do \
	  grep -E "Max frequency for clock +'clk_core'" $(BUILD)/$${unit}_ooc_seed$(SEED).log | tail -1 | sed "s/^/$$unit: /" | grep PASS; \
	done

clean:
	rm -rf $(BUILD)
