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
sim/prims/IDDRX1F.sv
sim/prims/ODDRX1F.sv
rtl/io/rgmii_io.sv
rtl/lane/lane_fmt_pkg.sv
rtl/pkg/vtx_pkg.sv
rtl/core/open_state_pkg.sv
rtl/core/param_regs_pkg.sv
rtl/core/param_regs.sv
rtl/core/restable_pkg.sv
rtl/core/restable_rom.sv
rtl/core/restable.sv
sim/host/host_tb.sv
