# Top-level testbench: pin-level drivers and monitors against the model, loopback and board top

TOPTB_BUILD := $(BUILD)/toptb
TOPTB_MODEL_LIB := $(BUILD)/model/libvtxmodel.a
TOPTB_COMMON := $(addprefix sim/top/,line_code.cpp input_driver.cpp link_capture.cpp output_monitor.cpp \
	scenario.cpp checker.cpp input_check.cpp rgmii_host.cpp bench.cpp)
TOPTB_HEADERS := $(wildcard sim/top/*.hpp model/include/*.hpp)
TOPTB_FLAGS := -std=c++17 -O2 -Wall -Wextra -Imodel/include -Isim/top
TOPTB_LOOPBACK := $(TOPTB_BUILD)/loopback
TOPTB_CODES := $(TOPTB_BUILD)/line_code_test
TOPTB_SIM := $(TOPTB_BUILD)/obj/Vtoptb

.PHONY: top-tb top-tb-long top-tb-long-full top-tb-long-paired top-tb-loopback top-tb-build

$(TOPTB_LOOPBACK): $(TOPTB_COMMON) sim/top/loopback.cpp $(TOPTB_HEADERS) $(TOPTB_MODEL_LIB)
	@mkdir -p $(dir $@)
	$(CXX) $(TOPTB_FLAGS) $(TOPTB_COMMON) sim/top/loopback.cpp $(TOPTB_MODEL_LIB) -o $@

$(TOPTB_CODES): sim/top/line_code.cpp sim/top/line_code_test.cpp $(TOPTB_HEADERS) $(TOPTB_MODEL_LIB)
	@mkdir -p $(dir $@)
	$(CXX) $(TOPTB_FLAGS) sim/top/line_code.cpp sim/top/line_code_test.cpp $(TOPTB_MODEL_LIB) -o $@

top-tb-loopback: $(TOPTB_LOOPBACK) $(TOPTB_CODES)

# BOARD TOP
# Lint is not this target's job, so warnings in the RTL do not stop the build.
TOPTB_RTL := $(sort $(shell find rtl -name '*.sv'))
TOPTB_RTL_ORDERED := $(filter %_pkg.sv,$(TOPTB_RTL)) $(filter-out %_pkg.sv,$(TOPTB_RTL))
TOPTB_PRIMS := $(sort $(filter-out sim/prims/tb_%,$(wildcard sim/prims/*.sv)))

$(TOPTB_SIM): $(TOPTB_RTL) $(TOPTB_PRIMS) sim/top/toptb.sv sim/top/dut_main.cpp $(TOPTB_COMMON) $(TOPTB_HEADERS) $(TOPTB_MODEL_LIB)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  --top-module toptb -Mdir $(dir $@) -o Vtoptb \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include -I$(CURDIR)/sim/top" \
	  -LDFLAGS "$(CURDIR)/$(TOPTB_MODEL_LIB)" \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	  $(TOPTB_RTL_ORDERED) $(TOPTB_PRIMS) sim/top/toptb.sv $(abspath sim/top/dut_main.cpp $(TOPTB_COMMON)) \
	  > $(TOPTB_BUILD)/build.log 2>&1 || { tail -40 $(TOPTB_BUILD)/build.log; exit 1; }

top-tb-build: $(TOPTB_SIM)

# CASES
# Each case prints its figures and ends with a PASS or FAIL line. The full output stays in the log.
TOPTB_CASES := full_load corrupt_track lane_counts unbalanced_0 unbalanced_2 skew_inside skew_outside \
	reset_core reset_lane reset_tx group_stop hold_rx0 hold_rx1 stop_status hold_core hold_lane hold_tx params_change deadline \
	paired_load deadline_short hold_lane_long hold_core_reuse arrive_timeout deadline_steps stale_accept \
	stale_accept_reset

top-tb-case-%: $(TOPTB_SIM)
	@$(TOPTB_SIM) --case=tests/cases/top/$*.txt > $(TOPTB_BUILD)/$*.log 2>&1; status=$$?; \
	  grep -E "^(case|PASS|FAIL|events|latency|output:|input:|simulated|slots|registers|  register)" $(TOPTB_BUILD)/$*.log | head -40; exit $$status

top-tb-loopback-%: $(TOPTB_LOOPBACK)
	@$(TOPTB_LOOPBACK) --case=tests/cases/top/$*.txt > $(TOPTB_BUILD)/loopback_$*.log 2>&1; status=$$?; \
	  grep -E "^(case|PASS|FAIL|events|latency)" $(TOPTB_BUILD)/loopback_$*.log | head -20; exit $$status

# PLANTED FAULTS
# The checks are shown to fire on the loopback, where the clean run passes, and the group
# window on the board top, where only the design can mark a group missing.
TOPTB_PLANT_flip := data word 0
TOPTB_PLANT_drop := packets, expected
TOPTB_PLANT_latency := after the last input word
TOPTB_PLANT_missing := no trailer
TOPTB_PLANT_crc := CRC-32 error
TOPTB_PLANT_code := line code error inside a packet
TOPTB_PLANT_lane := unexpected word
TOPTB_PLANT_input := line code error in a driven frame
TOPTB_PLANT_register := read 0x41465658, expected 0x41465659
TOPTB_PLANTS := flip drop latency missing crc code lane input register

top-tb-plant-%: $(TOPTB_LOOPBACK)
	@sh sim/top/expect_fail.sh "$(TOPTB_PLANT_$*)" $(TOPTB_LOOPBACK) --case=tests/cases/top/full_load.txt --plant=$*

top-tb-plant-codes: $(TOPTB_CODES)
	@sh sim/top/expect_fail.sh "FAIL D26.2" $(TOPTB_CODES) --plant

top-tb-board-plant-skew: $(TOPTB_SIM)
	@sh sim/top/expect_fail.sh "event 600[0-2] (expected):" $(TOPTB_SIM) --case=tests/cases/top/skew_inside.txt --plant=skew

top-tb-board-plant-flip: $(TOPTB_SIM)
	@sh sim/top/expect_fail.sh "data word 0" $(TOPTB_SIM) --case=tests/cases/top/full_load.txt --plant=flip

TOPTB_SHORT := $(addprefix top-tb-case-,$(TOPTB_CASES)) $(addprefix top-tb-plant-,$(TOPTB_PLANTS) codes) \
	top-tb-board-plant-skew top-tb-board-plant-flip

top-tb: $(TOPTB_SIM) $(TOPTB_LOOPBACK) $(TOPTB_CODES)
	@$(TOPTB_CODES) | tail -1
	@failed=""; for target in $(TOPTB_SHORT); do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	  if [ -n "$$failed" ]; then echo "top-tb failed:$$failed"; exit 1; fi; echo "top-tb passed"

# LONG RUN
# Time-outs are counted rather than failed here, because the requirement allows 0.5 % of events.
top-tb-long: top-tb-long-full top-tb-long-paired

top-tb-long-full: TOPTB_LONG_CASE := long
top-tb-long-paired: TOPTB_LONG_CASE := paired_long
top-tb-long-full top-tb-long-paired: $(TOPTB_SIM)
	$(TOPTB_SIM) --case=tests/cases/top/$(TOPTB_LONG_CASE).txt --allow-timeouts --progress=100 > $(TOPTB_BUILD)/$(TOPTB_LONG_CASE).log 2>&1; \
	  status=$$?; grep -vE "^  [0-9]+ us simulated" $(TOPTB_BUILD)/$(TOPTB_LONG_CASE).log | head -60; exit $$status
