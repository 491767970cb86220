.PHONY: icarus netlist-smoke bitstream ooc synth-staged pnr-staged update-synth-staged update-pnr

YOSYS_DATDIR := $(shell yosys-config --datdir)
ECP5_SIM := $(YOSYS_DATDIR)/ecp5

# four-state run of the elaborated top level
# Icarus cannot read the RTL itself, so Yosys elaborates it (proc only, no optimisation) and
# simlib.v supplies the internal cells that write_verilog leaves as instances ($bwmux)
ICARUS_BUILD := $(BUILD)/icarus

$(ICARUS_BUILD)/$(TOP)_elab.v: $(RTL)
	@mkdir -p $(ICARUS_BUILD)
	printf '%s\n' $(RTL) > $(ICARUS_BUILD)/files.f
	yosys -q -l $(ICARUS_BUILD)/yosys.log -p "read_slang -D SYNTHESIS --empty-blackboxes $(ECP5_CELLS) \
	  -f $(ICARUS_BUILD)/files.f --top $(TOP); proc; write_verilog -noattr $@" > /dev/null

$(ICARUS_BUILD)/tb_four_state.vvp: $(ICARUS_BUILD)/$(TOP)_elab.v $(ECP5_MODELS) tb/icarus/tb_four_state.sv
	iverilog -g2012 -o $@ -s tb_four_state $< $(YOSYS_DATDIR)/simlib.v $(ECP5_MODELS) \
	  tb/icarus/tb_four_state.sv > $(ICARUS_BUILD)/iverilog.log 2>&1

icarus: $(ICARUS_BUILD)/tb_four_state.vvp
	@mkdir -p $(BUILD)/results
	scripts/run_check.sh icarus $(BUILD)/results -- bash -c "set -o pipefail; \
	  timeout 1800 vvp -n $< | tee $(ICARUS_BUILD)/sim.log; \
	  grep -q '^PASS tb_four_state' $(ICARUS_BUILD)/sim.log && ! grep -q '^ERROR' $(ICARUS_BUILD)/sim.log"

# synthesized netlist in the top-level testbench
# every cell needs exactly one model: the fabric cells from the installed ECP5 library, the block
# RAM, the PLL and the i/o primitives from tb/ecp5, and the MDIO tristate from simcells.v
# cells_sim.v reads cells_ff.vh and cells_io.vh twice (directly and through common_sim.vh), so
# NO_INCLUDES drops both, and the count of models is taken from the preprocessed sources
NETLIST_BUILD := $(BUILD)/netlist
NETLIST_FABRIC := $(NETLIST_BUILD)/cells_sim_fabric.v
NETLIST_MODELS := $(NETLIST_FABRIC) $(YOSYS_DATDIR)/simcells.v $(ECP5_MODELS)
NETLIST_SOURCES := $(NETLIST_BUILD)/$(TOP)_netlist.v $(NETLIST_MODELS) $(TB_DIR)/tb_top.sv
NETLIST_DEFINES := +define+NO_INCLUDES +define+NETLIST -I$(ECP5_SIM)
NETLIST_TESTS ?= spi_registers short_frames
NETLIST_JOBS ?= 3

# the installed DP16KD has ports and parameters only, so a copy of cells_sim.v without it (and
# without its blackbox attribute) is read, and tb/ecp5/DP16KD.sv takes its place
$(NETLIST_FABRIC): $(ECP5_SIM)/cells_sim.v
	@mkdir -p $(NETLIST_BUILD)
	awk '/^\(\* blackbox \*\)[ \t]*$$/ {held = $$0; next} \
	     /^module[ \t]+DP16KD[ \t(]/ {held = ""; skip = 1} \
	     held != "" {print held; held = ""} \
	     !skip {print} \
	     /^endmodule/ {skip = 0}' $< > $@

$(NETLIST_BUILD)/$(TOP)_netlist.v: $(BUILD)/synth/$(TOP).json
	@mkdir -p $(NETLIST_BUILD)
	yosys -q -p "read_json $<; write_verilog -noattr $@" > /dev/null

# units kept as their own hierarchy are modules of the netlist, so they are left out of the cells
# to be modelled, and so is $scopeinfo, which only names a flattened scope and which write_verilog
# leaves out
$(NETLIST_BUILD)/models.txt: $(BUILD)/synth/$(TOP).json $(NETLIST_SOURCES)
	python3 -c 'import json, sys; modules = json.load(open(sys.argv[1]))["modules"]; \
	  design = {name for name, module in modules.items() if "blackbox" not in module.get("attributes", {})}; \
	  cells = {cell["type"] for name in design for cell in modules[name]["cells"].values()}; \
	  print(*sorted(cells - design - {"$$scopeinfo"}), sep="\n")' $< > $(NETLIST_BUILD)/cell_types.txt
	verilator -E -P $(NETLIST_DEFINES) $(NETLIST_SOURCES) > $(NETLIST_BUILD)/sources.pp
	awk 'match($$0, /^[ \t]*module[ \t]+\\?[^ \t(;#]+/) {name = substr($$0, RSTART, RLENGTH); \
	       sub(/^[ \t]*module[ \t]+\\?/, "", name); count[name]++} \
	     name != "" && /(^|[^A-Za-z0-9_$$])(always|assign)([^A-Za-z0-9_$$]|$$)/ {active[name] = 1} \
	     /^[ \t]*endmodule/ {name = ""} \
	     END {for (n in count) print count[n], n, (n in active) ? "behavioural" : "stub"}' \
	  $(NETLIST_BUILD)/sources.pp | sort -k 2 > $(NETLIST_BUILD)/models.tmp
	awk '$$1 != 1 {print "module " $$2 " is defined " $$1 " times"; bad = 1} END {exit bad}' $(NETLIST_BUILD)/models.tmp
	awk 'NR == FNR {kind[$$2] = $$3; next} !($$1 in kind) {print "cell " $$1 " has no model"; bad = 1} \
	     kind[$$1] == "stub" {print "cell " $$1 " has only a stub model"; bad = 1} END {exit bad}' \
	  $(NETLIST_BUILD)/models.tmp $(NETLIST_BUILD)/cell_types.txt
	mv $(NETLIST_BUILD)/models.tmp $@

# the netlist gives about 175 MB of C++, which Verilator joins into one file per job, and at -O2
# that build took most of an hour, so the fast code is compiled at -O1 and the constructors at
# -O0, and CFLAGS carries no -O, because it comes last on the compiler line and would override both
$(NETLIST_BUILD)/sim/Vtb_top: $(NETLIST_BUILD)/models.txt $(NETLIST_SOURCES) $(TB_BENCH) $(wildcard $(TB_DIR)/*.h) \
    $(TB_MODEL_LIB)
	$(if $(TB_VERILATOR_COMMON),,$(error netlist-smoke needs the top-level testbench rules of tb/top/tb.mk))
	rm -rf $(NETLIST_BUILD)/sim $(NETLIST_BUILD)/build_time.txt
	start=$$(date +%s); \
	$(TB_VERILATOR_COMMON) -j $(NETLIST_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1 OBJCACHE=$(OBJCACHE)" \
	  -CFLAGS "-std=c++17 $(TB_INCLUDES)" \
	  --Mdir $(NETLIST_BUILD)/sim $(NETLIST_DEFINES) $(NETLIST_SOURCES) $(abspath $(TB_BENCH)) \
	  > $(NETLIST_BUILD)/verilator.log 2>&1; \
	echo "netlist model built in $$(( $$(date +%s) - start )) s with $(NETLIST_JOBS) jobs on $$(date -u +%F)" \
	  > $(NETLIST_BUILD)/build_time.txt

netlist-smoke: $(NETLIST_BUILD)/sim/Vtb_top
	$(if $(NETLIST_TESTS),,$(error NETLIST_TESTS is empty))
	@mkdir -p $(BUILD)/results
	cat $(NETLIST_BUILD)/build_time.txt
	printf '%s\n' $(NETLIST_TESTS) > $(NETLIST_BUILD)/tests.txt
	scripts/run_check.sh netlist-smoke $(BUILD)/results -- \
	  python3 $(TB_DIR)/run.py --sim $< --cases $(NETLIST_BUILD)/tests.txt --known /dev/null \
	  --logs $(NETLIST_BUILD)/logs --results $(NETLIST_BUILD)/tests.result --jobs 2 --timeout 3600
	cat $(BUILD)/results/netlist-smoke.log

# golden and update images
# the golden image is the committed seed of pnr, the update image a synthesis of its own with
# UPDATE_IMAGE set, routed on the committed seed
UPDATE_BUILD := $(BUILD)/update

$(UPDATE_BUILD)/synth/$(TOP).json: $(RTL)
	@mkdir -p $(UPDATE_BUILD)/synth
	printf '%s\n' $(RTL) > $(UPDATE_BUILD)/synth/files.f
	yosys -l $(UPDATE_BUILD)/synth/yosys.log -p "read_slang -D SYNTHESIS $(SYNTH_DEFINES) -G UPDATE_IMAGE=1 \
	  --keep-hierarchy --empty-blackboxes $(ECP5_CELLS) -f $(UPDATE_BUILD)/synth/files.f --top $(TOP); \
	  hierarchy -top $(TOP); setattr -mod -set keep_hierarchy 1 $(KEEP_SELECT); \
	  synth_ecp5 -top $(TOP) -json $@; tee -o $(UPDATE_BUILD)/synth/stat.txt stat" > /dev/null

update-pnr: update-synth-staged
	BUILD=$(BUILD) scripts/pnr_stage.sh $(UPDATE_BUILD)/synth/$(TOP).json $(LPF) $(UPDATE_BUILD)/pnr/seed$(SEED) \
	  $(SEED) update-pnr-seed$(SEED)

# the golden image is the committed seed's routing of pnr, which is only routed again when its
# inputs change; each single run cannot pass the report's second-seed rule, so only its own
# problems count
bitstream: golden-staged update-pnr
	@mkdir -p $(BUILD)/results
	scripts/run_check.sh bitstream $(BUILD)/results -- \
	  scripts/bitstream.sh $(BUILD)/pnr/seed$(SEED) $(UPDATE_BUILD)/pnr/seed$(SEED) $(BUILD)/bitstream $(SEED) $(LPF)

# units alone, out of context, against clocks a third faster than the real ones
# (seed 1, apart from the layout's committed seed)
OOC_SEED ?= 1

ooc:
	@mkdir -p $(BUILD)/results
	scripts/run_check.sh ooc $(BUILD)/results -- env SEED=$(OOC_SEED) scripts/ooc.sh $(BUILD)/ooc $(RTL)

# content-stamped stages
# a build folder can outlive its checkout, and a fresh checkout has new dates, so these redo
# synthesis and place and route only when the content of their inputs changes
SYNTH_STAGE := synth --tag "$(SYNTH_DEFINES) $(KEEP_UNITS) $(shell yosys -V)" --output $(BUILD)/synth/$(TOP).json \
  $(RTL) $(ECP5_CELLS)

# $(call staged,STAGE,PRODUCT,TARGET): touch PRODUCT when the stamp of STAGE matches, else remove
# it, make TARGET and record the stamp
staged = if BUILD=$(BUILD) scripts/stage.py check $(1); then \
	  touch $(2); \
	else \
	  rm -f $(2); \
	  $(MAKE) --no-print-directory $(3) && BUILD=$(BUILD) scripts/stage.py record $(1); \
	fi

synth-staged:
	$(call staged,$(SYNTH_STAGE),$(BUILD)/synth/$(TOP).json,synth)

UPDATE_SYNTH_STAGE := update-synth --tag "UPDATE_IMAGE=1 $(SYNTH_DEFINES) $(KEEP_UNITS) $(shell yosys -V)" \
  --output $(UPDATE_BUILD)/synth/$(TOP).json $(RTL) $(ECP5_CELLS)

update-synth-staged:
	$(call staged,$(UPDATE_SYNTH_STAGE),$(UPDATE_BUILD)/synth/$(TOP).json,$(UPDATE_BUILD)/synth/$(TOP).json)

# one stamp per seed (scripts/pnr_stage.sh), so that the report and the images do not route a
# seed again while its inputs are unchanged, neither one that finished nor one stopped at the limit
pnr-staged: synth-staged
	@mkdir -p $(BUILD)/pnr
	for seed in $(SEEDS); do \
	  BUILD=$(BUILD) scripts/pnr_stage.sh $(BUILD)/synth/$(TOP).json $(LPF) $(BUILD)/pnr/seed$$seed $$seed \
	    pnr-seed$$seed & \
	done; wait

golden-staged: synth-staged
	$(MAKE) --no-print-directory pnr-staged SEEDS=$(SEED)

# place and route report on the small crossing design, routed seeds and a raised copy
.PHONY: pnr-report-check

pnr-report-check:
	@mkdir -p $(BUILD)/results
	scripts/run_check.sh pnr-report-check $(BUILD)/results -- scripts/pnr_report_check.sh $(BUILD)/pnr_report_check

# RGMII receive budget from the routes of the committed seed and of every seed that meets every clock
.PHONY: rgmii-budget

rgmii-budget:
	@mkdir -p $(BUILD)/results
	scripts/run_check.sh rgmii-budget $(BUILD)/results -- \
	  scripts/rgmii_seeds.sh $(LPF) $(BUILD) $(SEED) $(SEEDS)
