# FPGA flow: lint, synthesis, pack, place and route, bitstream
FLOW        := $(BUILD)/flow
FLOW_TOP    := archerfish_top
FLOW_LPF    := pnr/archerfish.lpf
FLOW_RTL    := $(sort $(shell find rtl -name '*.sv'))
FLOW_PKGS   := $(filter %_pkg.sv,$(FLOW_RTL))
FLOW_SRCS   := $(FLOW_PKGS) $(filter-out %_pkg.sv,$(FLOW_RTL))
PRIM_MODELS := $(sort $(filter-out sim/prims/tb_%,$(wildcard sim/prims/*.sv)))
NEXTPNR     := nextpnr-ecp5 --85k --package CABGA554 --speed 7
PNR_OPTIONS := --placer static
PNR_SEED    := 1
PNR_SEEDS   := 1 2 3 4

.PHONY: flow-lint synth copies-plant pack pack-plant pins pnr pnr-seeds pnr-partial bit prims-sim FORCE

# A stage reruns when the hash of its inputs changes. The hash file is rewritten only then, so
# its date moves only with the content.
define input_hash
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.inputs
	@{ $(2); } >> $@.inputs
	@sha256sum < $@.inputs > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# LINT
flow-lint:
	verilator --lint-only -Wall --timing --timescale 1ps/1ps -Wno-MULTITOP syn/lint.vlt $(FLOW_SRCS) $(PRIM_MODELS)

# SYNTHESIS
# The heaviest units are mapped on their own, in parallel, each once however often it is
# instantiated, and syn/link.ys links their netlists into the top level, which syn/synth.ys maps
# with those units as black boxes. A part has no parameters, so one netlist serves every instance.
# ABC9 ends its script with an equivalence check (&verify) that ran for over ten minutes on blocks
# whose mapping took under a minute, so every run switches it off and ABC does not check its own
# mapping.
SYNTH_PARTS := update_lane seeding_top smoother host_top

synth: $(FLOW)/archerfish.json

$(FLOW)/synth.hash: FORCE
	$(call input_hash,$(FLOW_SRCS) syn/synth.ys syn/link.ys mk/flow.mk,yosys -V)

$(FLOW)/sources.f: $(FLOW)/synth.hash
	printf '%s\n' "-v $$(yosys-config --datdir)/ecp5/cells_bb.v" $(FLOW_SRCS) > $@

# The cell library is left out of a part's netlist, because the top-level run holds it
$(FLOW)/part_%.json: $(FLOW)/sources.f
	yosys -q -t -l $(FLOW)/part_$*.log -p "read_slang -f $(FLOW)/sources.f --top $* --keep-hierarchy; \
	  hierarchy -check -top $*; scratchpad -set abc9.verify 0; synth_ecp5 -top $*; \
	  tee -q -o $(FLOW)/part_$*_stat.txt stat; delete =A:blackbox; write_json $@"

$(FLOW)/top_mapped.il: $(FLOW)/sources.f
	yosys -q -t -l $(FLOW)/synth.log -s syn/synth.ys

$(FLOW)/archerfish.json: $(FLOW)/top_mapped.il $(foreach part,$(SYNTH_PARTS),$(FLOW)/part_$(part).json)
	yosys -q -l $(FLOW)/link.log -s syn/link.ys
	@grep -q '"$(FLOW_TOP)"' $@ || { echo "no $(FLOW_TOP) in $@"; exit 1; }
	$(PYTHON) pnr/check_copies.py --json $@ --report $(FLOW)/copies.txt > /dev/null

# COPY CHECK
# Read without --keep-hierarchy, the three chains of a triplicated reset synchronizer merge into
# one, and the copy check must reject that netlist.
copies-plant:
	@mkdir -p $(FLOW)/plant
	yosys -q -l $(FLOW)/plant/copies.log -p "read_slang rtl/common/rst_sync.sv rtl/common/tmr_vote.sv \
	  rtl/common/tmr_reset_sync.sv --top tmr_reset_sync; scratchpad -set abc9.verify 0; \
	  synth_ecp5 -top tmr_reset_sync -json $(FLOW)/plant/copies.json"
	! $(PYTHON) pnr/check_copies.py --json $(FLOW)/plant/copies.json --top tmr_reset_sync \
	  --require u_copy# --report $(FLOW)/plant/copies.txt

# PACK
# scripts/check_pack.py reports nextpnr's errors and every cell type over the device's capacity.
# The stamp holds nextpnr's exit status, so a failed run is reported again, not rerun, until its
# inputs change. PACK and PACK_LPF let a planted constraint be packed in a folder of its own.
PACK     ?= $(FLOW)
PACK_LPF ?= $(FLOW_LPF)

pack: $(PACK)/pack.status
	$(PYTHON) scripts/check_pack.py $(PACK)

$(PACK)/pack.hash: $(FLOW)/archerfish.json FORCE
	$(call input_hash,$(FLOW)/archerfish.json $(PACK_LPF),nextpnr-ecp5 --version)

$(PACK)/pack.status: $(PACK)/pack.hash
	rm -f $@ $(PACK)/pack.log
	$(NEXTPNR) --json $(FLOW)/archerfish.json $(addprefix --lpf ,$(PACK_LPF)) --pack-only -q \
	  -l $(PACK)/pack.log; echo $$? > $@

# Two data lanes of other groups moved into bank 6, which then needs three edge clocks
pack-plant:
	$(MAKE) --no-print-directory pack PACK=$(FLOW)/plant/pack \
	  PACK_LPF="$(FLOW_LPF) tests/cases/pack/eclk_bank.lpf"

# PIN CHECK
pins: $(FLOW)/archerfish.json
	$(PYTHON) pnr/gen_pins.py --check
	$(PYTHON) scripts/check_pins.py --json $(FLOW)/archerfish.json --lpf $(FLOW_LPF)

# PLACE AND ROUTE
# One directory per seed. The stamp holds nextpnr's exit status, so a failed run is reported
# again, not rerun, until its inputs change.
.PRECIOUS: $(FLOW)/seed%/pnr.hash $(FLOW)/seed%/done

$(FLOW)/seed%/pnr.hash: $(FLOW)/archerfish.json FORCE
	$(call input_hash,$(FLOW)/archerfish.json $(FLOW_LPF),nextpnr-ecp5 --version; echo $(PNR_OPTIONS) --seed $*)

$(FLOW)/seed%/done: $(FLOW)/seed%/pnr.hash
	rm -f $(FLOW)/seed$*/report.json $(FLOW)/seed$*/routed.json $(FLOW)/seed$*/status
	/usr/bin/time -f '%e s' -o $(FLOW)/seed$*/time.txt \
	  $(NEXTPNR) --json $(FLOW)/archerfish.json --lpf $(FLOW_LPF) $(PNR_OPTIONS) --seed $* \
	  --textcfg $(FLOW)/seed$*/archerfish.config --write $(FLOW)/seed$*/routed.json \
	  --report $(FLOW)/seed$*/report.json -q -l $(FLOW)/seed$*/pnr.log; echo $$? > $(FLOW)/seed$*/status
	if [ -f $(FLOW)/seed$*/routed.json ]; then \
	  $(PYTHON) pnr/draw_placement.py $(FLOW)/seed$*/routed.json $(FLOW)/seed$*/placement.png; fi
	cp $(FLOW)/seed$*/status $@

pnr: $(FLOW)/seed$(PNR_SEED)/done
	$(PYTHON) scripts/pnr_report.py --out runs/pnr-figures.md $(FLOW)/seed$(PNR_SEED)

# nextpnr uses one core, so the seeds run side by side, one process each
pnr-seeds: $(FLOW)/archerfish.json
	$(MAKE) -j$(words $(PNR_SEEDS)) $(foreach seed,$(PNR_SEEDS),$(FLOW)/seed$(seed)/done)
	$(PYTHON) scripts/pnr_report.py --out runs/pnr-figures.md $(foreach seed,$(PNR_SEEDS),$(FLOW)/seed$(seed))

# PARTIAL PLACE AND ROUTE
# A diagnostic for a design that does not fit: the parts named in PARTIAL_EMPTY are linked as
# empty cells, so the rest can be placed and timed. Its figures are not those of the design.
PARTIAL_EMPTY ?= update_lane
PARTIAL_KEPT  := $(filter-out $(PARTIAL_EMPTY),$(SYNTH_PARTS))
PARTIAL       := $(FLOW)/partial

$(PARTIAL)/archerfish.json: $(FLOW)/top_mapped.il $(foreach part,$(PARTIAL_KEPT),$(FLOW)/part_$(part).json)
	@mkdir -p $(dir $@)
	yosys -q -l $(PARTIAL)/link.log -p "read_rtlil $<; delete $(foreach part,$(PARTIAL_KEPT),=$(part)); \
	  $(foreach part,$(PARTIAL_KEPT),read_json $(FLOW)/part_$(part).json;) \
	  $(foreach part,$(PARTIAL_EMPTY),setattr -mod -unset blackbox =$(part);) \
	  hierarchy -check -top $(FLOW_TOP); write_json $@"

$(PARTIAL)/seed%/done: $(PARTIAL)/archerfish.json
	@mkdir -p $(dir $@)
	/usr/bin/time -f '%e s' -o $(dir $@)time.txt \
	  $(NEXTPNR) --json $< --lpf $(FLOW_LPF) $(PNR_OPTIONS) --seed $* \
	  --write $(dir $@)routed.json --report $(dir $@)report.json \
	  -q -l $(dir $@)pnr.log; echo $$? > $(dir $@)status
	if [ -f $(dir $@)routed.json ]; then \
	  $(PYTHON) pnr/draw_placement.py $(dir $@)routed.json $(dir $@)placement.png; fi
	cp $(dir $@)status $@

pnr-partial: $(PARTIAL)/archerfish.json
	$(MAKE) -j$(words $(PNR_SEEDS)) $(foreach seed,$(PNR_SEEDS),$(PARTIAL)/seed$(seed)/done)
	$(PYTHON) scripts/pnr_report.py --out $(PARTIAL)/figures.md \
	  $(foreach seed,$(PNR_SEEDS),$(PARTIAL)/seed$(seed))

# BITSTREAM
bit: $(FLOW)/archerfish.bit

$(FLOW)/archerfish.bit: $(FLOW)/seed$(PNR_SEED)/done
	@test "$$(cat $<)" = 0 || { echo "seed $(PNR_SEED) did not place and route cleanly"; exit 1; }
	ecppack --compress --input $(FLOW)/seed$(PNR_SEED)/archerfish.config --bit $@

# PRIMITIVE MODELS
prims-sim:
	@mkdir -p $(FLOW)
	verilator --binary --timing -O2 --timescale 1ps/1ps --top-module tb_prims -Mdir $(FLOW)/prims \
	  -o tb_prims sim/prims/*.sv rtl/io/clock_gen.sv rtl/io/rgmii_io.sv rtl/io/eclk_start.sv > $(FLOW)/prims.log
	$(FLOW)/prims/tb_prims
	iverilog -g2012 -s tb_prims -o $(FLOW)/tb_prims.vvp sim/prims/*.sv rtl/io/clock_gen.sv \
	  rtl/io/rgmii_io.sv rtl/io/eclk_start.sv
	vvp -n $(FLOW)/tb_prims.vvp | tee $(FLOW)/prims_icarus.log
	@grep -q '^PASS tb_prims' $(FLOW)/prims_icarus.log
