rtl/common/secded_pkg.sv
rtl/common/secded_enc.sv
rtl/common/secded_dec.sv
rtl/common/secded_mem.sv
rtl/common/sync_bit.sv
rtl/common/sync_gray.sv
rtl/common/rst_sync.sv
rtl/common/sync_handshake.sv
rtl/common/secded_tdp.sv
rtl/common/dcfifo.sv
sim/common/dcfifo_tb.sv
