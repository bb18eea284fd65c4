`verilator_config
// The SECDED decoder names a port after a C++ keyword
lint_off -rule SYMRSVDWORD -file "*secded_dec.sv"
// The upset task takes a plain bit index, wider than the narrowest state
lint_off -rule UNUSEDSIGNAL -file "*host_tmr.sv" -match "*index*"
