# Output side: lint, testbench and synthesis of the smoothers, reporting rule, formatter and link

OUTPUT_BUILD := build/output
OUTPUT_RTL := $(shell cat sim/output/rtl.f)
OUTPUT_WAIVERS := sim/output/waivers.vlt
OUTPUT_MODEL_LIB := build/model/libvtxmodel.a
OUTPUT_TB := $(OUTPUT_BUILD)/tb/Voutput_tb

.PHONY: output-lint output-tb-build output-synth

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

output-synth:
	@mkdir -p $(OUTPUT_BUILD)/synth
	for top in smoother report formatter tx_link; do \
	  yosys -q -l $(OUTPUT_BUILD)/synth/$$top.log -p "read_slang $(OUTPUT_RTL) --top $$top; synth_ecp5 -top $$top; stat" \
	  > /dev/null || exit 1; done
