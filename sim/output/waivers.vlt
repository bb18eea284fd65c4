`verilator_config
// The SECDED decoder names a port after a C++ keyword, which Verilator flags below the top
lint_off -rule SYMRSVDWORD -file "*secded_dec.sv"
// Each unit reads only some constants of the shared packages
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
// The link resets its synchronizers and FIFO pointers asynchronously and its other registers
// synchronously
lint_off -rule SYNCASYNCNET -file "*tx_link.sv"
