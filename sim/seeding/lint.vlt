`verilator_config
// The lane queue package serves the lanes too, so this unit reads only part of it
lint_off -rule UNUSEDPARAM -file "*rtl/lane/lane_queue_pkg.sv"
