`verilator_config
// Status outputs of the units are left open in the testbench
lint_off -rule PINCONNECTEMPTY -file "*output_tb.sv"
lint_off -rule UNUSEDSIGNAL -file "*output_tb.sv"
