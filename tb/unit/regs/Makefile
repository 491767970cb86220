SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT  := ../../..
BUILD ?= $(ROOT)/build/regs
RTL   ?= $(ROOT)/rtl

WARN  ?=

SRC   := $(RTL)/common/rrs_pkg.sv $(RTL)/common/cdc_sync.sv $(sort $(wildcard $(RTL)/regs/*.sv))

.PHONY: lint sim sim-meta xcheck faults ooc clean

lint:
	verilator --lint-only -Wall lint.vlt --top-module reg_unit $(SRC)

$(BUILD)/sim/Vreg_unit_tb: $(SRC) reg_unit_tb.sv lint.vlt
	@mkdir -p $(BUILD)/sim
	verilator --binary --timing --timescale 1ns/1ps -Wall $(WARN) --x-assign unique --x-initial unique $(DEFINES) lint.vlt --top-module reg_unit_tb \
	  -Mdir $(BUILD)/sim -o Vreg_unit_tb $(SRC) reg_unit_tb.sv > $(BUILD)/sim/build.log 2>&1

# every flop and memory starts from a random value
sim: $(BUILD)/sim/Vreg_unit_tb
	$(BUILD)/sim/Vreg_unit_tb +verilator+seed+$${SEED:-1} +verilator+rand+reset+2 | tee $(BUILD)/sim/sim.log
	grep -q "^PASS reg_unit_tb" $(BUILD)/sim/sim.log

# the same run with the synchronizers' metastability model
sim-meta:
	$(MAKE) sim BUILD=$(BUILD)/meta DEFINES=+define+CDC_METASTABILITY

# four-state run in Icarus
xcheck:
	@mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -o $(BUILD)/xcheck/xcheck.vvp $(SRC) reg_unit_xcheck_tb.sv
	vvp -n $(BUILD)/xcheck/xcheck.vvp | tee $(BUILD)/xcheck/xcheck.log
	grep -q "^PASS reg_unit_xcheck_tb" $(BUILD)/xcheck/xcheck.log

faults:
	./faults.sh $(BUILD)/faults

ooc:
	./ooc.sh $(BUILD)/ooc

clean:
	rm -rf $(BUILD)
