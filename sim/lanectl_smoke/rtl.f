rtl/lane/lane_fmt_pkg.sv
rtl/common/secded_pkg.sv
rtl/common/secded_enc.sv
rtl/common/secded_dec.sv
rtl/common/secded_mem.sv
rtl/common/sync_bit.sv
rtl/common/sync_handshake.sv
rtl/common/secded_tdp.sv
rtl/common/secded_ram.sv
rtl/lane/lane_queue_pkg.sv
rtl/lane/lane_queue_link.sv
rtl/lane/lane_queue.sv
rtl/lane/lane_result.sv
rtl/lane/lane_issue.sv
rtl/lane/lane_recip_table.sv
rtl/lane/lane_math.sv
rtl/lane/update_lane.sv
rtl/core/lane_binder.sv
rtl/lane/lane_array.sv
