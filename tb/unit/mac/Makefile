SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT   := ../../..
BUILD  ?= $(ROOT)/build/mac
SEED   ?= 1
DEVICE := --85k --package CABGA554 --speed 8
CELLS  := $(shell yosys-config --datdir)/ecp5/cells_bb.v

PKG    := $(ROOT)/rtl/common/rrs_pkg.sv $(ROOT)/rtl/mac/mac_pkg.sv
CDC    := $(addprefix $(ROOT)/rtl/common/,cdc_sync.sv cdc_pulse.sv cdc_handshake.sv reset_copy.sv)
MAC    := $(filter-out %/mac_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/mac/*.sv)))
SRC    := $(PKG) $(CDC) $(MAC)
MODELS := $(addprefix $(ROOT)/tb/ecp5/,DELAYG.sv DP16KD.sv IDDRX1F.sv ODDRX1F.sv)
# the block RAM declaration that read_slang needs, cells_bb.v has none
BLACKBOXES := $(ROOT)/rtl/link/ecp5_blackboxes.sv

.PHONY: all lint sim seeds faults icarus synth depth ooc clean

all: lint sim faults icarus synth depth ooc

lint:
	verilator --lint-only -Wall --timescale 1ns/1ps lint.vlt --top-module mac_port $(SRC) $(MODELS)

$(BUILD)/sim/tb_mac_port: $(SRC) $(MODELS) tb_mac_port.sv lint.vlt
	@mkdir -p $(BUILD)/sim
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --output-split-cfuncs 0 +define+CDC_METASTABILITY lint.vlt \
	  --top-module tb_mac_port -Mdir $(BUILD)/sim/obj -o ../tb_mac_port \
	  $(SRC) $(MODELS) tb_mac_port.sv > $(BUILD)/sim/build.log 2>&1

sim: $(BUILD)/sim/tb_mac_port
	$< +verilator+seed+$(SEED) | tee $(BUILD)/sim/sim.log
	grep -q '^PASS' $(BUILD)/sim/sim.log

seeds: $(BUILD)/sim/tb_mac_port
	for seed in $$(seq 1 20); do \
	  $< +verilator+seed+$$seed > $(BUILD)/sim/seed$$seed.log 2>&1 || { echo "seed $$seed failed"; exit 1; }; \
	  grep -q '^PASS' $(BUILD)/sim/seed$$seed.log; \
	done
	@echo "20 seeds pass"

# each planted fault must make the testbench fail
faults: $(BUILD)/sim/tb_mac_port
	for fault in 1 2 3; do \
	  if $< +inject=$$fault > $(BUILD)/sim/fault$$fault.log 2>&1; then \
	    echo "fault $$fault not caught"; exit 1; \
	  fi; \
	  grep -E 'ERROR|Assertion failed' $(BUILD)/sim/fault$$fault.log | head -1; \
	done

$(BUILD)/mac_port.json: $(SRC)
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang -D SYNTHESIS --empty-blackboxes $(CELLS) $(BLACKBOXES) $(SRC) --top mac_port; \
	  synth_ecp5 -top mac_port -json $@; tee -o $(BUILD)/mac_port_stat.txt stat" > /dev/null

synth: $(BUILD)/mac_port.json
	grep -E 'LUT4|TRELLIS_FF|DP16KD|CCU2C|IDDRX1F|ODDRX1F|DELAYG' $(BUILD)/mac_port_stat.txt

# receive parser at most three lut levels between flops
$(BUILD)/mac_rx.json: $(PKG) $(ROOT)/rtl/mac/mac_rx.sv
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth_rx.log -p "read_slang -D SYNTHESIS $^ --top mac_rx; \
	  synth_ecp5 -top mac_rx -json $@" > /dev/null

# the whole port with the MAC units kept as in the top-level synthesis, at most four levels on
# the 125 MHz clocks
KEEP_UNITS := mac_rx mac_tx mac_tx_buffer mac_rx_fifo

$(BUILD)/mac_port_kept.json: $(SRC)
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth_kept.log -p "read_slang -D SYNTHESIS --keep-hierarchy --empty-blackboxes $(CELLS) $(BLACKBOXES) $(SRC) --top mac_port_logic; \
	  hierarchy -top mac_port_logic; setattr -mod -set keep_hierarchy 1 $(foreach unit,$(KEEP_UNITS),$(unit)\$$*); \
	  synth_ecp5 -top mac_port_logic -json $@" > /dev/null

depth: $(BUILD)/mac_rx.json $(BUILD)/mac_port_kept.json
	python3 $(ROOT)/tb/unit/link/logic_depth.py $(BUILD)/mac_rx.json 3 clk
	python3 $(ROOT)/tb/unit/link/logic_depth.py $(BUILD)/mac_port_kept.json 4 clk_rx clk_tx

# the i/o cells need pads, so the timing run takes the logic behind them
$(BUILD)/mac_port_logic.json: $(SRC)
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth_logic.log -p "read_slang -D SYNTHESIS --empty-blackboxes $(CELLS) $(BLACKBOXES) $(SRC) --top mac_port_logic; \
	  synth_ecp5 -top mac_port_logic -json $@" > /dev/null

# the same targets as the full out-of-context run
OOC_CLOCKS := $(ROOT)/constraints/ooc/mac_port_logic.py

ooc: $(BUILD)/mac_port_logic.json $(OOC_CLOCKS)
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $< --pre-pack $(OOC_CLOCKS) --seed $(SEED) \
	  --report $(BUILD)/ooc_seed$(SEED).json --log $(BUILD)/ooc_seed$(SEED).log > /dev/null 2>&1
	for clock in clk_rx clk_tx clk_core; do \
	  grep -E "Max frequency for clock +'$$clock'" $(BUILD)/ooc_seed$(SEED).log | tail -1 | grep PASS; \
	done

clean:
	rm -rf $(BUILD)

# four-state run
$(BUILD)/icarus/tb_mac_port.vvp: $(SRC) $(MODELS) tb_mac_port.sv
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 -DCDC_METASTABILITY -o $@ -s tb_mac_port $(SRC) $(MODELS) tb_mac_port.sv \
	  > $(BUILD)/icarus/build.log 2>&1

icarus: $(BUILD)/icarus/tb_mac_port.vvp
	vvp -n $< | tee $(BUILD)/icarus/sim.log
	grep -q '^PASS' $(BUILD)/icarus/sim.log
