`verilator_config
lint_off -rule UNUSEDPARAM -file "*/rrs_pkg.sv"
