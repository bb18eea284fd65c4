`verilator_config
// The SECDED decoder names a port after a C++ keyword, which Verilator flags below the top
lint_off -rule SYMRSVDWORD -file "*secded_dec.sv"
