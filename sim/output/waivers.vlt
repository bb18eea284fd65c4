`verilator_config
// The SECDED decoder names a port after a C++ keyword, which Verilator flags below the top
lint_off -rule SYMRSVDWORD -file "*secded_dec.sv"
// Each unit reads only some constants of the shared packages
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
// The CRC cell keeps an asynchronous reset, the rest of the core a synchronous one
lint_off -rule SYNCASYNCNET -file "*formatter.sv"
lint_off -rule SYNCASYNCNET -file "*tx_link.sv"
