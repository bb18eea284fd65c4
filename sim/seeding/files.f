rtl/common/secded_pkg.sv
rtl/lane/lane_fmt_pkg.sv
rtl/lane/lane_queue_pkg.sv
rtl/pkg/vtx_pkg.sv
rtl/core/seeding_pkg.sv
rtl/common/secded_enc.sv
rtl/common/secded_dec.sv
rtl/core/seeding_ram.sv
rtl/core/histogram.sv
rtl/core/seeding.sv
rtl/core/assign_tracks.sv
rtl/core/track_store.sv
rtl/core/dispatch.sv
rtl/core/scheduler.sv
rtl/core/seeding_top.sv
