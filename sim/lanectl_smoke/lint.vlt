`verilator_config
// The datapath, its formats and the common cells are linted by their own checks
lint_off -file "*rtl/lane/lane_math.sv"
lint_off -file "*rtl/lane/lane_recip_table.sv"
lint_off -file "*rtl/lane/lane_fmt_pkg.sv"
lint_off -file "*rtl/common/*"
