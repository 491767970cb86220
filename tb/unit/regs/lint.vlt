`verilator_config
lint_off -rule UNUSEDPARAM -file "*rrs_pkg.sv"
lint_off -rule BLKSEQ -file "*reg_unit_tb.sv"
lint_off -rule PROCASSINIT -file "*reg_unit_tb.sv"
lint_off -rule UNUSEDSIGNAL -file "*reg_unit_tb.sv"
lint_off -rule SYNCASYNCNET -file "*reg_unit_tb.sv"
lint_off -rule ZERODLY -file "*reg_unit_tb.sv"
lint_off -rule SYNCASYNCNET -file "*cdc_sync.sv"
