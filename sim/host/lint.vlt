`verilator_config
// The SECDED decoder names a port after a C++ keyword
lint_off -rule SYMRSVDWORD -file "*secded_dec.sv"
// The upset task takes a plain bit index, wider than the narrowest state
lint_off -rule UNUSEDSIGNAL -file "*host_tmr.sv" -match "*index*"
// The counters take the register-file reset synchronously, so that the reset and the clear by a
// write share the flip-flops' set/reset input. core_clk runs for many clocks while it is asserted.
lint_off -rule SYNCASYNCNET -file "*host_top.sv" -match "*regs_rst*"
