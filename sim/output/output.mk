# Output side: lint, testbench and synthesis of the smoothers, reporting rule, formatter and link

OUTPUT_BUILD := build/output
OUTPUT_RTL := $(shell cat sim/output/rtl.f)
OUTPUT_WAIVERS := sim/output/waivers.vlt
OUTPUT_MODEL_LIB := build/model/libvtxmodel.a
OUTPUT_TB := $(OUTPUT_BUILD)/tb/Voutput_tb
OUTPUT_SMOOTHER_RTL := rtl/lane/lane_fmt_pkg.sv rtl/pkg/vtx_pkg.sv rtl/core/restable_pkg.sv rtl/core/smoother.sv
OUTPUT_SMOOTHER_TB := $(OUTPUT_BUILD)/smoother/Vsmoother_tb

.PHONY: output-lint output-tb-build output-smoother-build output-synth output-ooc

output-lint:
	for top in smoother report formatter tx_link; do \
	  verilator --lint-only -Wall --top-module $$top $(OUTPUT_WAIVERS) $(OUTPUT_RTL) || exit 1; done
	yosys -q -p "read_slang $(OUTPUT_RTL) --top smoother --top report --top formatter --top tx_link; hierarchy -check"

output-tb-build: $(OUTPUT_TB)

$(OUTPUT_TB): $(OUTPUT_RTL) sim/output/output_tb.sv sim/output/output_tb.cpp $(OUTPUT_MODEL_LIB)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 4 -Wall --top-module output_tb -Mdir $(dir $@) -o Voutput_tb \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include" -LDFLAGS "$(CURDIR)/$(OUTPUT_MODEL_LIB)" \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	  $(OUTPUT_WAIVERS) sim/output/tb.vlt $(OUTPUT_RTL) sim/output/output_tb.sv $(CURDIR)/sim/output/output_tb.cpp \
	  > $(dir $@)build.log 2>&1 || { tail -40 $(dir $@)build.log; exit 1; }

output-smoother-build: $(OUTPUT_SMOOTHER_TB)

$(OUTPUT_SMOOTHER_TB): $(OUTPUT_SMOOTHER_RTL) sim/output/smoother_tb.cpp $(OUTPUT_MODEL_LIB)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 4 -Wall --top-module smoother -Mdir $(dir $@) -o Vsmoother_tb \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include" -LDFLAGS "$(CURDIR)/$(OUTPUT_MODEL_LIB)" \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	  $(OUTPUT_SMOOTHER_RTL) $(CURDIR)/sim/output/smoother_tb.cpp \
	  > $(dir $@)build.log 2>&1 || { tail -40 $(dir $@)build.log; exit 1; }

# Size with the hierarchy kept and a fast LUT4 mapping, the measure used for the unit budgets
output-synth:
	@mkdir -p $(OUTPUT_BUILD)/synth
	for top in smoother report formatter tx_link; do \
	  yosys -q -l $(OUTPUT_BUILD)/synth/$$top.log -p "read_slang $(OUTPUT_RTL) --top $$top --keep-hierarchy; \
	    hierarchy -top $$top; scratchpad -set abc9.verify 0; synth_ecp5 -top $$top -noflatten -run begin:map_luts; \
	    techmap -map +/lattice/latches_map.v; abc9 -W 300 -script \"+&st;&if,-W,300,-K,4;&mfs\"; clean; \
	    synth_ecp5 -top $$top -noflatten -run map_cells:; tee -q -o $(OUTPUT_BUILD)/synth/$$top.stat stat" \
	  > /dev/null || exit 1; done

# Out-of-context timing of the smoother at 96 MHz and the link at 140 MHz, outside CI
OUTPUT_OOC_SEEDS ?= 1 2 3

output-ooc:
	@mkdir -p $(OUTPUT_BUILD)/ooc
	for top in smoother tx_link; do \
	  yosys -q -l $(OUTPUT_BUILD)/ooc/$$top.syn.log -p "read_slang $(OUTPUT_RTL) --top $$top; \
	    scratchpad -set abc9.verify 0; synth_ecp5 -top $$top -json $(OUTPUT_BUILD)/ooc/$$top.json" \
	  > /dev/null || exit 1; done
	for seed in $(OUTPUT_OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed $$seed \
	    --json $(OUTPUT_BUILD)/ooc/smoother.json --freq 96 -l $(OUTPUT_BUILD)/ooc/smoother_$$seed.log > /dev/null 2>&1 & \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed $$seed \
	    --json $(OUTPUT_BUILD)/ooc/tx_link.json --freq 140 -l $(OUTPUT_BUILD)/ooc/tx_link_$$seed.log > /dev/null 2>&1 & \
	done; wait
	for seed in $(OUTPUT_OOC_SEEDS); do for top in smoother tx_link; do \
	  log=$(OUTPUT_BUILD)/ooc/$${top}_$$seed.log; \
	  grep -q "Max frequency for clock" $$log || { echo "no routed figure in $$log"; exit 1; }; \
	  grep -H "Max frequency for clock" $$log | tail -2; done; done
