rtl/common/crc_pkg.sv
rtl/common/crc8.sv
rtl/common/crc32.sv
sim/common/crc_tb.sv
