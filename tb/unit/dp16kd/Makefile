SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT  := ../../..
BUILD ?= $(ROOT)/build/dp16kd
MODEL ?= $(ROOT)/tb/ecp5/DP16KD.sv

VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_dp16kd

.PHONY: lint sim icarus faults clean

lint:
	verilator --lint-only -Wall --timing --top-module DP16KD $(MODEL)

$(BUILD)/sim/Vtb_dp16kd: $(MODEL) tb_dp16kd.sv
	@mkdir -p $(BUILD)/sim
	$(VERILATOR) -Mdir $(BUILD)/sim -o Vtb_dp16kd $(MODEL) tb_dp16kd.sv > $(BUILD)/sim/build.log 2>&1

sim: $(BUILD)/sim/Vtb_dp16kd
	timeout 600 $< | tee $(BUILD)/sim/sim.log
	grep -q "^PASS tb_dp16kd" $(BUILD)/sim/sim.log

# the same testbench in Icarus, which also reads every model of tb/ecp5
icarus:
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/tb.vvp -s tb_dp16kd $(MODEL) tb_dp16kd.sv
	timeout 600 vvp -n $(BUILD)/icarus/tb.vvp | tee $(BUILD)/icarus/sim.log
	grep -q "^PASS tb_dp16kd" $(BUILD)/icarus/sim.log

faults:
	./faults.sh $(BUILD)/faults

clean:
	rm -rf $(BUILD)
