rtl/common/secded_pkg.sv
rtl/common/secded_enc.sv
rtl/common/secded_dec.sv
rtl/common/secded_mem.sv
rtl/common/sync_bit.sv
rtl/common/sync_gray.sv
rtl/common/rst_sync.sv
rtl/common/tmr_vote.sv
rtl/common/tmr_reset_sync.sv
rtl/common/sync_handshake.sv
rtl/common/secded_tdp.sv
rtl/common/dcfifo.sv
rtl/common/crc_pkg.sv
rtl/common/crc8.sv
rtl/common/code8b10b_pkg.sv
rtl/common/dec8b10b.sv
rtl/io/eclk_start.sv
sim/prims/DELAYF.sv
sim/prims/IDDRX2F.sv
sim/prims/ECLKSYNCB.sv
sim/prims/ECLKBRIDGECS.sv
sim/prims/CLKDIVF.sv
rtl/rx/rx_io.sv
rtl/rx/rx_align.sv
rtl/rx/rx_train.sv
rtl/rx/rx_frame.sv
rtl/rx/rx_lane.sv
sim/rx/rx_sweep_tb.sv
