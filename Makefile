SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

BUILD ?= build
TOP := rrs_top
DEVICE := --85k --package CABGA554 --speed 8
LPF := constraints/rrs.lpf
# committed seed of the layout and the images, and the three others routed beside it
SEED ?= 3
SEEDS ?= $(SEED) $(wordlist 1,3,$(filter-out $(SEED),1 2 3 4 5))

# files that declare packages go first, rrs_pkg ahead of the rest
PKG := rtl/common/rrs_pkg.sv $(filter-out rtl/common/rrs_pkg.sv,$(sort $(shell grep -l '^package' rtl/*/*.sv)))
RTL := $(PKG) $(filter-out $(PKG),$(sort $(wildcard rtl/*/*.sv)))
ECP5_MODELS := $(sort $(wildcard tb/ecp5/*.sv))

.PHONY: test lint model-test check-pins synth pack model pnr ooc tb sim-short rate \
        coverage netlist-smoke icarus bitstream mutation mutant-check-rtl mutant-check-constraints \
        release pnr-check model-check rate-check coverage-check clean

# continuous integration set: every check runs even when an earlier one fails
CHECKS := lint model-test check-pins sim-short synth pack mutation pnr-report-check
# result file of each check (sim-short records its tests in tb.result)
CHECK_RESULTS := $(patsubst sim-short,tb,$(CHECKS))

test:
	@rm -rf $(BUILD)/results
	-$(MAKE) -k -j3 $(CHECKS)
	@scripts/summary.py $(BUILD)/results $(CHECK_RESULTS)

lint:
	@mkdir -p $(BUILD)/results
	scripts/run_check.sh lint $(BUILD)/results -- \
	  verilator --lint-only -Wall -Wno-MULTITOP -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET --timing --timescale 1ns/1ps -Itb/ecp5 --top-module $(TOP) $(RTL) $(ECP5_MODELS)

model-test:
	@mkdir -p $(BUILD)/results
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model
	scripts/run_check.sh model-test $(BUILD)/results -- \
	  $(MAKE) -C model/tests BUILD=$(abspath $(BUILD))/model run

check-pins:
	@mkdir -p $(BUILD)/results
	scripts/run_check.sh check-pins $(BUILD)/results -- bash -c \
	  "python3 scripts/check_pins.py --lpf $(LPF) --top rtl/top/rrs_top.sv && \
	   python3 scripts/pinplan.py -o - | diff - $(LPF)"

# synthesis and packing
# the ECP5 primitives come from the installed Yosys library as black boxes
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
SYNTH_DEFINES ?=

# the link, reorder and MAC units keep their own hierarchy, because ABC on the flattened design
# deepens their short paths toward the deepest one of the core, and so do the payload CRC and
# the staged ECC encoder inside link_piece, whose loop and parity trees would otherwise be
# mapped against the piece checks
KEEP_UNITS := link_decoder link_piece link_train link_tx reorder_slice mac_rx mac_tx mac_tx_buffer \
  mac_rx_fifo cdc_fifo piece_crc ecc_check_staged
KEEP_SELECT := $(foreach unit,$(KEEP_UNITS),$(unit)\$$*)

$(BUILD)/synth/$(TOP).json: $(RTL)
	@mkdir -p $(BUILD)/synth
	printf '%s\n' $(RTL) > $(BUILD)/synth/files.f
	yosys -l $(BUILD)/synth/yosys.log -p "read_slang -D SYNTHESIS $(SYNTH_DEFINES) --keep-hierarchy \
	  --empty-blackboxes $(ECP5_CELLS) -f $(BUILD)/synth/files.f --top $(TOP); hierarchy -top $(TOP); \
	  setattr -mod -set keep_hierarchy 1 $(KEEP_SELECT); synth_ecp5 -top $(TOP) -json $@; \
	  tee -o $(BUILD)/synth/stat.txt stat" > /dev/null

synth: $(BUILD)/synth/$(TOP).json
	@mkdir -p $(BUILD)/results
	scripts/run_check.sh synth $(BUILD)/results -- bash -c \
	  "python3 scripts/synth_report.py $(BUILD)/synth/yosys.log && \
	   python3 tb/unit/cdc/reset_copies.py $(BUILD)/synth/$(TOP).json && \
	   python3 tb/unit/link/bus_copies.py $(BUILD)/synth/$(TOP).json"

pack: $(BUILD)/synth/$(TOP).json
	@mkdir -p $(BUILD)/results $(BUILD)/pack
	scripts/run_check.sh pack $(BUILD)/results -- \
	  nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --log $(BUILD)/pack/nextpnr.log

# planted faults, each must make a check fail
mutation:
	@mkdir -p $(BUILD)/results
	python3 scripts/mutate.py run --work $(abspath $(BUILD))/mutation --results $(BUILD)/results

mutant-check-rtl: lint sim-short
mutant-check-constraints: check-pins

# protocol models, outside CI
model:
	bash murphi/run.sh $(BUILD)/murphi

# full place and route: committed seed and three others side by side
pnr: pnr-staged
	python3 scripts/pnr_report.py --committed $(SEED) $(addprefix $(BUILD)/pnr/seed,$(SEEDS))

# every stage from a clean checkout, each with its verdict in build/results
# synthesis runs once ahead so that the stages that share its netlist can run side by side, the
# routing and the netlist build start first because they take longest, and the images come last
RELEASE_RESULTS := $(CHECK_RESULTS) pnr netlist-smoke model ooc rate coverage icarus rgmii-budget bitstream

release:
	rm -rf $(BUILD)/results
	$(MAKE) synth-staged
	-$(MAKE) -k -j8 TB_JOBS=4 pnr-check update-pnr netlist-smoke $(CHECKS)
	-$(MAKE) -k -j6 TB_JOBS=6 model-check ooc rate-check coverage-check icarus rgmii-budget
	-$(MAKE) bitstream
	scripts/summary.py $(BUILD)/results $(RELEASE_RESULTS)

pnr-check: pnr-staged
	@mkdir -p $(BUILD)/results
	scripts/run_check.sh pnr $(BUILD)/results -- \
	  python3 scripts/pnr_report.py --committed $(SEED) $(addprefix $(BUILD)/pnr/seed,$(SEEDS))

model-check:
	@mkdir -p $(BUILD)/results
	scripts/run_check.sh model $(BUILD)/results -- $(MAKE) --no-print-directory model

rate-check:
	@mkdir -p $(BUILD)/results
	scripts/run_check.sh rate $(BUILD)/results -- $(MAKE) --no-print-directory rate

coverage-check:
	@mkdir -p $(BUILD)/results
	scripts/run_check.sh coverage $(BUILD)/results -- $(MAKE) --no-print-directory coverage

clean:
	rm -rf $(BUILD)/*

include tb/top/tb.mk
include scripts/flow.mk
