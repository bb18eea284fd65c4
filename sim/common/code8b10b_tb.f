rtl/common/code8b10b_pkg.sv
rtl/common/enc8b10b.sv
rtl/common/dec8b10b.sv
sim/common/code8b10b_tb.sv
