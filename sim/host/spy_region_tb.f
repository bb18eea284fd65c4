+incdir+sim/host
rtl/common/secded_pkg.sv
rtl/common/secded_enc.sv
rtl/common/secded_dec.sv
rtl/common/secded_mem.sv
rtl/common/sync_bit.sv
rtl/common/sync_handshake.sv
rtl/common/secded_tdp.sv
rtl/common/secded_ram.sv
rtl/host/host_pkg.sv
rtl/host/spy.sv
sim/host/spy_region_tb.sv
