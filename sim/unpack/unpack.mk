# Unpack units, resolution table and parameter registers: unit tests and synthesis

UNPACK_BUILD := $(BUILD)/unpack
UNPACK_COMMON := rtl/common/secded_pkg.sv rtl/common/secded_enc.sv rtl/common/secded_dec.sv \
	rtl/common/secded_mem.sv rtl/common/sync_bit.sv rtl/common/sync_handshake.sv \
	rtl/common/secded_tdp.sv rtl/common/secded_ram.sv
UNPACK_PKGS := rtl/lane/lane_fmt_pkg.sv rtl/pkg/vtx_pkg.sv rtl/core/restable_pkg.sv
UNPACK_RTL := $(UNPACK_PKGS) rtl/core/unpack_sincos.sv rtl/core/unpack.sv
RESTABLE_RTL := $(UNPACK_COMMON) rtl/core/restable_pkg.sv rtl/core/restable_rom.sv rtl/core/restable.sv
PAIR_RTL := $(UNPACK_COMMON) $(UNPACK_PKGS) rtl/core/restable_rom.sv rtl/core/restable.sv \
	rtl/core/unpack_sincos.sv rtl/core/unpack.sv sim/unpack/unpack_pair.sv
PARAM_RTL := rtl/lane/lane_fmt_pkg.sv rtl/pkg/vtx_pkg.sv rtl/core/open_state_pkg.sv \
	rtl/core/param_regs_pkg.sv rtl/core/param_regs.sv
UNPACK_WAIVERS := sim/unpack/waivers.vlt
UNPACK_MODEL_LIB := $(BUILD)/model/libvtxmodel.a

UNPACK_VERILATOR := verilator --cc --exe --build -j 2 -Wall \
	-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include -I$(CURDIR)/sim/unpack" \
	-LDFLAGS "$(CURDIR)/$(UNPACK_MODEL_LIB)" \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"

UNPACK_TB := $(UNPACK_BUILD)/pair/Vunpack_pair
PARAM_TB := $(UNPACK_BUILD)/param/Vparam_regs

.PHONY: unpack-lint unpack-tables-check unpack-tb-build unpack-synth unpack-synth-table unpack-ooc

# LINT
unpack-lint:
	verilator --lint-only -Wall --top-module unpack $(UNPACK_RTL)
	verilator --lint-only -Wall --top-module restable $(UNPACK_WAIVERS) $(RESTABLE_RTL)
	verilator --lint-only -Wall --top-module param_regs $(PARAM_RTL)
	verilator --lint-only -Wall --top-module unpack_pair $(UNPACK_WAIVERS) $(PAIR_RTL)
	yosys -q -p "read_slang $(PAIR_RTL) $(PARAM_RTL) --top unpack_pair --top param_regs; hierarchy -check"

# GENERATED TABLES
unpack-tables-check: $(BUILD)/model/restable_tables
	@mkdir -p $(UNPACK_BUILD)
	$(BUILD)/model/restable_tables $(UNPACK_BUILD)/restable_rom.sv $(UNPACK_BUILD)/unpack_sincos.sv
	diff -u rtl/core/restable_rom.sv $(UNPACK_BUILD)/restable_rom.sv
	diff -u rtl/core/unpack_sincos.sv $(UNPACK_BUILD)/unpack_sincos.sv

# TESTBENCHES
unpack-tb-build: $(UNPACK_TB) $(PARAM_TB)

$(UNPACK_TB): $(PAIR_RTL) sim/unpack/unpack_tb.cpp sim/unpack/wide.hpp $(UNPACK_MODEL_LIB)
	@mkdir -p $(dir $@)
	$(UNPACK_VERILATOR) --top-module unpack_pair -Mdir $(dir $@) -o Vunpack_pair \
	  $(UNPACK_WAIVERS) $(PAIR_RTL) $(CURDIR)/sim/unpack/unpack_tb.cpp > $(dir $@)build.log 2>&1 \
	  || { tail -30 $(dir $@)build.log; exit 1; }

$(PARAM_TB): $(PARAM_RTL) sim/unpack/param_tb.cpp sim/unpack/wide.hpp $(UNPACK_MODEL_LIB)
	@mkdir -p $(dir $@)
	$(UNPACK_VERILATOR) --top-module param_regs -Mdir $(dir $@) -o Vparam_regs \
	  $(PARAM_RTL) $(CURDIR)/sim/unpack/param_tb.cpp > $(dir $@)build.log 2>&1 \
	  || { tail -30 $(dir $@)build.log; exit 1; }

# SYNTHESIS
unpack-synth:
	@mkdir -p $(UNPACK_BUILD)/synth
	yosys -q -l $(UNPACK_BUILD)/synth/unpack.log -p "read_slang $(UNPACK_RTL) --top unpack; \
	  synth_ecp5 -top unpack -json $(UNPACK_BUILD)/synth/unpack.json; tee -q -o $(UNPACK_BUILD)/synth/unpack.stat stat"
	yosys -q -l $(UNPACK_BUILD)/synth/param_regs.log -p "read_slang $(PARAM_RTL) --top param_regs; \
	  synth_ecp5 -top param_regs -json $(UNPACK_BUILD)/synth/param_regs.json; tee -q -o $(UNPACK_BUILD)/synth/param_regs.stat stat"
	sh sim/unpack/synth_figures.sh $(UNPACK_BUILD)/synth unpack param_regs

# The table is not in CI. It is read with the hierarchy kept, as in the flow, so that the default
# table and the RAMs stay netlists of their own.
unpack-synth-table:
	@mkdir -p $(UNPACK_BUILD)/synth
	yosys -q -l $(UNPACK_BUILD)/synth/restable.log -p "read_slang $(RESTABLE_RTL) --top restable --keep-hierarchy; \
	  synth_ecp5 -top restable -json $(UNPACK_BUILD)/synth/restable.json; tee -q -o $(UNPACK_BUILD)/synth/restable.stat stat"
	sh sim/unpack/synth_figures.sh $(UNPACK_BUILD)/synth restable

# Out-of-context timing of one unpack unit, outside CI
UNPACK_OOC_SEEDS ?= 1 2 3

unpack-ooc:
	@mkdir -p $(UNPACK_BUILD)/ooc
	yosys -q -l $(UNPACK_BUILD)/ooc/synth.log -p "read_slang $(UNPACK_RTL) --top unpack; \
	  synth_ecp5 -top unpack -json $(UNPACK_BUILD)/ooc/unpack.json"
	for seed in $(UNPACK_OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed $$seed \
	    --json $(UNPACK_BUILD)/ooc/unpack.json --freq 128 --report $(UNPACK_BUILD)/ooc/unpack_$$seed.json \
	    -l $(UNPACK_BUILD)/ooc/unpack_$$seed.log > /dev/null 2>&1 & \
	done; wait
	grep -h "Max frequency for clock" $(UNPACK_BUILD)/ooc/unpack_*.log
