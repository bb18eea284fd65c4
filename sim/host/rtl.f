rtl/common/secded_pkg.sv
rtl/common/secded_enc.sv
rtl/common/secded_dec.sv
rtl/common/secded_mem.sv
rtl/common/sync_bit.sv
rtl/common/sync_handshake.sv
rtl/common/sync_pulse.sv
rtl/common/secded_tdp.sv
rtl/common/secded_ram.sv
rtl/common/tmr_vote.sv
rtl/host/host_pkg.sv
rtl/host/host_tmr_copy.sv
rtl/host/host_tmr.sv
rtl/host/eth_rx.sv
rtl/host/eth_tx.sv
rtl/host/counter_bank.sv
rtl/host/reg_engine.sv
rtl/host/host_regs.sv
rtl/host/ecc_monitor.sv
rtl/host/spy.sv
rtl/host/mdio_master.sv
rtl/host/host_top.sv
