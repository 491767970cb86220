# host link unit flow, run from the repository root:
#   make -f tb/unit/link/Makefile lint sim faults synth timing depth
#   make -f tb/unit/link/Makefile bus-copies NETLIST=build/synth/rrs_top.json
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= build/link
SEEDS ?= 1 2 3 4 5 6
DEVICE := --85k --package CABGA554 --speed 8
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

LINK_RTL := rtl/common/rrs_pkg.sv rtl/link/link_crc_pkg.sv rtl/link/ecc_secded.sv rtl/link/ecp5_blackboxes.sv \
  rtl/common/cdc_sync.sv rtl/common/cdc_fifo.sv rtl/common/pipe_skid.sv rtl/common/reset_copy.sv \
  rtl/link/link_rx_io.sv rtl/link/link_tx_io.sv rtl/link/link_gear_sync.sv \
  rtl/link/link_train.sv rtl/link/link_decoder.sv rtl/link/piece_crc.sv rtl/link/link_piece.sv \
  rtl/link/link_tx.sv rtl/link/link_monitor.sv rtl/link/reorder_slice.sv rtl/link/host_link.sv

SIM_MODELS := tb/ecp5/ECLKSYNCB.sv tb/ecp5/CLKDIVF.sv tb/ecp5/DELAYF.sv \
  tb/ecp5/IDDRX2F.sv tb/ecp5/ODDRX2F.sv tb/ecp5/DP16KD.sv

VERILATOR_SIM := verilator --binary --timing --timescale 1ns/1ps -O2 -j 6 \
  -Wno-fatal -Wno-lint -Wno-style --top-module tb_host_link

.PHONY: lint sim faults synth timing depth bus-copies

lint:
	verilator --lint-only -Wall -Wno-SYNCASYNCNET --timing --timescale 1ns/1ps --top-module host_link \
	  tb/unit/link/lint.vlt $(LINK_RTL) tb/ecp5/*.sv

$(BUILD)/sim/Vtb_host_link: $(LINK_RTL) $(SIM_MODELS) tb/unit/link/tb_host_link.sv
	@mkdir -p $(BUILD)/sim
	$(VERILATOR_SIM) -Mdir $(BUILD)/sim $(SIM_MODELS) $(LINK_RTL) tb/unit/link/tb_host_link.sv > /dev/null

# every seed must print its PASS line, a crash or time-out fails
sim: $(BUILD)/sim/Vtb_host_link
	@mkdir -p $(BUILD)/results
	@fail=0; for seed in $(SEEDS); do \
	  timeout 600 $< +seed=$$seed > $(BUILD)/results/sim_$$seed.log 2>&1 || true; \
	  if grep -q '^PASS tb_host_link' $(BUILD)/results/sim_$$seed.log; then echo "PASS seed $$seed"; \
	  else echo "FAIL seed $$seed"; fail=1; fi; \
	done; exit $$fail

# planted faults, each must make the testbench fail
faults:
	tb/unit/link/plant_faults.sh $(BUILD)/faults

# the CRC and the staged ECC encoder keep their hierarchy inside link_piece, as in the full flow
synth:
	@mkdir -p $(BUILD)
	for top in host_link reorder_slice link_train link_decoder link_piece link_tx link_monitor; do \
	  yosys -q -l $(BUILD)/$$top.yosys.log -p "read_slang -D SYNTHESIS --timescale 1ns/1ps --keep-hierarchy \
	    --empty-blackboxes $(ECP5_CELLS) $(LINK_RTL) --top $$top; hierarchy -top $$top; \
	    setattr -mod -set keep_hierarchy 1 piece_crc* ecc_check_staged*; \
	    synth_ecp5 -top $$top -json $(BUILD)/$$top.json; tee -q -o $(BUILD)/$$top.stat stat"; \
	done

# out-of-context timing, 5 ns for the link clocks and 7.6 ns for clk_core
timing:
	for top in link_train link_decoder link_piece link_tx; do \
	  nextpnr-ecp5 $(DEVICE) --out-of-context --json $(BUILD)/$$top.json --freq 200 \
	    --seed 1 -l $(BUILD)/$$top.pnr.log > /dev/null 2>&1 || true; \
	done
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $(BUILD)/link_monitor.json --freq 131.6 \
	  --seed 1 -l $(BUILD)/link_monitor.pnr.log > /dev/null 2>&1 || true
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $(BUILD)/reorder_slice.json \
	  --pre-pack tb/unit/link/slice_clocks.py --seed 1 -l $(BUILD)/reorder_slice.pnr.log \
	  > /dev/null 2>&1 || true
	python3 tb/unit/link/timing_report.py $(BUILD) link_train link_decoder link_piece link_tx \
	  link_monitor reorder_slice

# LUT levels between the registers of the link clocks, each unit alone
depth: synth
	@fail=0; for top in link_train link_decoder link_piece; do \
	  python3 tb/unit/link/logic_depth.py $(BUILD)/$$top.json 4 clk_link_rx || fail=1; \
	done; \
	python3 tb/unit/link/logic_depth.py $(BUILD)/link_tx.json 4 clk_link_tx || fail=1; \
	exit $$fail

# write bus registers of every slice and half in a synthesized full netlist
NETLIST ?= build/synth/rrs_top.json

bus-copies:
	python3 tb/unit/link/bus_copies.py $(NETLIST)
