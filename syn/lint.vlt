`verilator_config
// The SECDED decoder names a port after a C++ keyword
lint_off -rule SYMRSVDWORD -file "*secded_dec.sv"
// Every reset leaves rst_sync on its own clock, so a unit may take it synchronously or
// asynchronously. The RAM and FIFO cells take it asynchronously, most other units synchronously.
lint_off -rule SYNCASYNCNET
// The upset task takes a plain bit index, wider than the narrowest state
lint_off -rule UNUSEDSIGNAL -file "*host_tmr.sv" -match "*index*"
