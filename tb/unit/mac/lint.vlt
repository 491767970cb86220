`verilator_config
lint_off -rule UNUSEDPARAM -file "*/rrs_pkg.sv"
// crossing state resets asynchronously, the rest synchronously
lint_off -rule SYNCASYNCNET -file "*/reset_copy.sv"
