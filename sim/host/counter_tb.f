rtl/host/host_pkg.sv
rtl/host/counter_bank.sv
sim/host/counter_tb.sv
