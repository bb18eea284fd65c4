rtl/common/secded_pkg.sv
rtl/common/crc_pkg.sv
rtl/common/code8b10b_pkg.sv
rtl/lane/lane_fmt_pkg.sv
rtl/lane/lane_queue_pkg.sv
rtl/pkg/vtx_pkg.sv
rtl/core/seeding_pkg.sv
rtl/core/restable_pkg.sv
rtl/core/report_pkg.sv
rtl/common/secded_enc.sv
rtl/common/secded_dec.sv
rtl/common/rst_sync.sv
rtl/common/sync_gray.sv
rtl/core/seeding_ram.sv
rtl/core/formatter_fifo.sv
rtl/core/smoother.sv
rtl/core/report.sv
rtl/core/formatter.sv
rtl/tx/tx_lane.sv
rtl/tx/tx_link.sv
