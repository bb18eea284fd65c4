# Update-lane datapath checks and out-of-context timing

NUMERICS_BUILD := $(BUILD)/numerics
LANE_MATH_RTL := rtl/lane/lane_fmt_pkg.sv rtl/lane/lane_recip_table.sv rtl/lane/lane_math.sv
VERILATOR ?= verilator

.PHONY: lane-math-lint lane-math-check lane-math-plant fixed-tables-check fixed-tables-plant ooc-lane-math ooc-lane \
  lane-math-size

lane-math-lint:
	$(VERILATOR) --lint-only -Wall --top-module lane_math $(LANE_MATH_RTL)
	yosys -q -p "read_slang $(LANE_MATH_RTL) --top lane_math; hierarchy -check -top lane_math"

# RTL against the fixed-point model
LANE_MATH_TB := $(NUMERICS_BUILD)/lane_math_tb/Vlane_math

$(LANE_MATH_TB): $(LANE_MATH_RTL) sim/lane_math/lane_math_tb.cpp $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(VERILATOR) --cc --exe --build -j 1 --top-module lane_math -Mdir $(dir $@) \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath model/include)" -LDFLAGS "$(abspath $(MODEL_LIB))" \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	  $(LANE_MATH_RTL) $(abspath sim/lane_math/lane_math_tb.cpp) -o Vlane_math

lane-math-check: $(LANE_MATH_TB)
	$(LANE_MATH_TB)

lane-math-plant: $(LANE_MATH_TB)
	$(LANE_MATH_TB) --plant --events 4 --fuzz 100

# The committed table must be what the model writes
fixed-tables-check: $(MODEL_BUILD)/fixed_tables
	@mkdir -p $(NUMERICS_BUILD)
	$(MODEL_BUILD)/fixed_tables $(NUMERICS_BUILD)/lane_recip_table.sv
	diff -u rtl/lane/lane_recip_table.sv $(NUMERICS_BUILD)/lane_recip_table.sv

# Out-of-context timing, outside CI. ABC9 ends with an equivalence check of the mapped
# netlist that runs for tens of minutes on the datapath, so it is turned off.
OOC_BUILD := $(BUILD)/ooc
OOC_SEEDS ?= 1 2 3

ooc-lane-math:
	@mkdir -p $(OOC_BUILD)
	yosys -l $(OOC_BUILD)/lane_math_syn.log -p "read_slang $(LANE_MATH_RTL) --top lane_math; \
	  scratchpad -set abc9.verify 0; synth_ecp5 -top lane_math -json $(OOC_BUILD)/lane_math.json; tee -o $(OOC_BUILD)/lane_math_stat.txt stat"
	for seed in $(OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed $$seed \
	    --json $(OOC_BUILD)/lane_math.json --freq 100 --report $(OOC_BUILD)/lane_math_$$seed.json \
	    -l $(OOC_BUILD)/lane_math_pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	grep -h "Max frequency for clock" $(OOC_BUILD)/lane_math_pnr_*.log

# Size with the hierarchy kept and the fast mapping, the measure the unit sizes are compared in
lane-math-size:
	@mkdir -p $(OOC_BUILD)
	yosys -l $(OOC_BUILD)/lane_math_size.log -p "read_slang $(LANE_MATH_RTL) --top lane_math --keep-hierarchy; \
	  hierarchy -top lane_math; scratchpad -set abc9.verify 0; \
	  synth_ecp5 -top lane_math -noflatten -run begin:map_luts; techmap -map +/lattice/latches_map.v; \
	  abc9 -W 300 -script \"+&st;&if,-W,300,-K,4;&mfs\"; clean; \
	  synth_ecp5 -top lane_math -noflatten -run map_cells:; tee -o $(OOC_BUILD)/lane_math_size.txt stat"

# Whole lane: queues, issue, datapath and results, with both of its clocks
LANE_RTL := $(sort $(wildcard rtl/common/*_pkg.sv)) rtl/lane/lane_fmt_pkg.sv rtl/lane/lane_queue_pkg.sv \
  $(filter-out %_pkg.sv rtl/lane/lane_array.sv,$(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv)))

ooc-lane:
	@mkdir -p $(OOC_BUILD)
	yosys -l $(OOC_BUILD)/lane_syn.log -p "read_slang $(LANE_RTL) --top update_lane; \
	  scratchpad -set abc9.verify 0; synth_ecp5 -top update_lane -json $(OOC_BUILD)/lane.json; tee -o $(OOC_BUILD)/lane_stat.txt stat"
	for seed in $(OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed $$seed \
	    --json $(OOC_BUILD)/lane.json --freq 100 --report $(OOC_BUILD)/lane_$$seed.json \
	    -l $(OOC_BUILD)/lane_pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	grep -h "Max frequency for clock" $(OOC_BUILD)/lane_pnr_*.log

# A table that differs from the model's must be caught
fixed-tables-plant: $(MODEL_BUILD)/fixed_tables
	@mkdir -p $(NUMERICS_BUILD)
	$(MODEL_BUILD)/fixed_tables $(NUMERICS_BUILD)/lane_recip_table.sv
	sed '12s/base = 17.d\([0-9]*\)/base = 17'"'"'d1/' rtl/lane/lane_recip_table.sv > $(NUMERICS_BUILD)/planted_table.sv
	! diff -q $(NUMERICS_BUILD)/planted_table.sv $(NUMERICS_BUILD)/lane_recip_table.sv
