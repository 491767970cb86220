TB_DIR := tb/top
TB_BUILD := $(BUILD)/tb
TB_JOBS ?= $(shell nproc)
TB_RTL := $(filter %_pkg.sv,$(RTL)) $(filter-out %_pkg.sv,$(RTL))
TB_BENCH := $(filter-out $(TB_DIR)/selftest.cpp,$(wildcard $(TB_DIR)/*.cpp))
TB_MODELS := $(filter-out $(TB_DIR)/selftest.cpp $(TB_DIR)/dut.cpp $(TB_DIR)/main.cpp $(TB_DIR)/tests.cpp,$(wildcard $(TB_DIR)/*.cpp))
TB_MODEL_LIB := $(TB_BUILD)/model/librrsmodel.a
OBJCACHE ?= $(shell command -v ccache)

TB_INCLUDES := -I$(abspath model) -I$(abspath $(TB_DIR))
TB_VERILATOR_COMMON := verilator --cc --exe --build --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Itb/ecp5 --top-module tb_top \
  -LDFLAGS "$(abspath $(TB_MODEL_LIB))"
TB_VERILATOR := $(TB_VERILATOR_COMMON) -j $(TB_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OBJCACHE=$(OBJCACHE)" \
  -CFLAGS "-std=c++17 -O2 $(TB_INCLUDES)"

$(TB_MODEL_LIB): $(wildcard model/*.cpp model/*.h)
	$(MAKE) -C model BUILD=$(abspath $(TB_BUILD))/model

$(TB_BUILD)/sim/Vtb_top: $(TB_RTL) $(ECP5_MODELS) $(TB_DIR)/tb_top.sv $(TB_BENCH) $(wildcard $(TB_DIR)/*.h) $(TB_MODEL_LIB)
	$(TB_VERILATOR) --Mdir $(TB_BUILD)/sim $(TB_RTL) $(ECP5_MODELS) $(TB_DIR)/tb_top.sv $(abspath $(TB_BENCH))

$(TB_BUILD)/cov/Vtb_top: $(TB_RTL) $(ECP5_MODELS) $(TB_DIR)/tb_top.sv $(TB_BENCH) $(wildcard $(TB_DIR)/*.h) $(TB_MODEL_LIB)
	$(TB_VERILATOR) --coverage-line --Mdir $(TB_BUILD)/cov $(TB_RTL) $(ECP5_MODELS) $(TB_DIR)/tb_top.sv $(abspath $(TB_BENCH))

$(TB_BUILD)/selftest: $(TB_MODELS) $(TB_DIR)/selftest.cpp $(wildcard $(TB_DIR)/*.h) $(TB_MODEL_LIB)
	g++ -std=c++17 -O2 -Wall -Wextra -Imodel -I$(TB_DIR) $(TB_MODELS) $(TB_DIR)/selftest.cpp $(TB_MODEL_LIB) -o $@

tb: $(TB_BUILD)/sim/Vtb_top $(TB_BUILD)/selftest

sim-short: tb
	@mkdir -p $(BUILD)/results
	python3 $(TB_DIR)/run.py --sim $(TB_BUILD)/sim/Vtb_top --selftest $(TB_BUILD)/selftest \
	  --cases tests/cases/short.txt --known tests/known_misses.txt --logs $(TB_BUILD)/logs \
	  --results $(BUILD)/results/tb.result --jobs $(TB_JOBS) --timeout 900 \
	  $(if $(FIRST_FAILURE),--first-failure)

rate: tb
	python3 $(TB_DIR)/run.py --sim $(TB_BUILD)/sim/Vtb_top --cases tests/cases/rate.txt \
	  --known /dev/null --logs $(TB_BUILD)/rate --results $(TB_BUILD)/rate/rate.result \
	  --jobs $(TB_JOBS) --timeout 3600

coverage: $(TB_BUILD)/cov/Vtb_top $(TB_BUILD)/selftest
	rm -rf $(TB_BUILD)/coverage
	python3 $(TB_DIR)/run.py --sim $(TB_BUILD)/cov/Vtb_top --selftest $(TB_BUILD)/selftest \
	  --cases tests/cases/short.txt --known tests/known_misses.txt --logs $(TB_BUILD)/coverage \
	  --results $(TB_BUILD)/coverage/tb.result --jobs $(TB_JOBS) --timeout 1800 \
	  --coverage $(TB_BUILD)/coverage || true
	verilator_coverage --write-info $(TB_BUILD)/coverage/lines.info $(TB_BUILD)/coverage/*.dat
	python3 $(TB_DIR)/line_coverage.py $(TB_BUILD)/coverage/lines.info --under rtl/ --minimum 90
