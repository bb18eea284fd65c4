rtl/common/sync_bit.sv
rtl/common/sync_pulse.sv
rtl/common/sync_handshake.sv
sim/common/sync_tb.sv
