+incdir+sim/host
rtl/host/host_pkg.sv
rtl/host/ecc_monitor.sv
sim/host/ecc_log_tb.sv
