LANETB_BUILD := $(BUILD)/lanetb
LANETB_OBJ := $(LANETB_BUILD)/obj
LANETB_BIN := $(LANETB_OBJ)/lane_tb
LANETB_MODEL_LIB := $(BUILD)/model/libvtxmodel.a

LANETB_PACKAGES := $(sort $(wildcard rtl/common/*_pkg.sv)) rtl/lane/lane_fmt_pkg.sv rtl/lane/lane_queue_pkg.sv
LANETB_RTL := $(wildcard rtl/lane/*.sv rtl/common/*.sv)
LANETB_SOURCES := $(sort $(wildcard sim/lane/*.cpp))
LANETB_HEADERS := $(wildcard sim/lane/*.hpp model/include/*.hpp)

# Lint is not this target's job, so warnings from the RTL do not stop the build.
LANETB_VERILATOR := verilator --cc --exe --build -O2 -j 4 --top-module update_lane -Wno-fatal \
	-Mdir $(LANETB_OBJ) -o lane_tb \
	-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include -I$(CURDIR)/sim/lane" \
	-LDFLAGS "$(CURDIR)/$(LANETB_MODEL_LIB)" \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	-y rtl/lane -y rtl/common

.PHONY: lane-tb lane-tb-build lane-tb-short lane-tb-long lane-tb-negative lane-tb-coverage

lane-tb-build: $(LANETB_BIN)

$(LANETB_BIN): $(LANETB_RTL) $(LANETB_SOURCES) $(LANETB_HEADERS) $(LANETB_MODEL_LIB)
	@mkdir -p $(LANETB_OBJ)
	$(LANETB_VERILATOR) $(LANETB_PACKAGES) rtl/lane/update_lane.sv $(abspath $(LANETB_SOURCES)) \
		> $(LANETB_BUILD)/build.log 2>&1 || { tail -40 $(LANETB_BUILD)/build.log; exit 1; }

# SHORT RUN
# CI runs each test on its own line, so one miss does not hide the others.
LANETB_TESTS := load reject spacing priority abort abort-queued stale timeout reset-core reset-lane random two-clock

lane-tb: lane-tb-short lane-tb-negative

lane-tb-short: $(LANETB_BIN)
	$(LANETB_BIN) --test=all --updates=400 --aborts=40

lane-tb-test-%: $(LANETB_BIN)
	@echo " $(LANETB_TESTS) " | grep -q " $* " || { echo "no test named $*"; exit 1; }
	$(LANETB_BIN) --test=$* --updates=400 --aborts=40

# PLANTED FAULTS
# Each case names the checkers that must report it, then the testbench options.
LANETB_PLANTS := chi2 accept update-state reject state order spacing grid issue priority abort stale stale-close timeout \
	reset-core reset-lane reset-edge ports ecc load progress
LANETB_PLANT_chi2 := update-chi2 --test=load --updates=60 --plant=chi2
LANETB_PLANT_accept := update-accept --test=load --updates=60 --plant=accept
LANETB_PLANT_update-state := update-state --test=load --updates=60 --plant=update_state
LANETB_PLANT_reject := reject --test=reject --updates=60 --plant=reject
LANETB_PLANT_grid := grid --test=load --updates=60 --plant=grid
LANETB_PLANT_issue := issue --test=load --updates=60 --plant=issue
LANETB_PLANT_reset-edge := reset-edge --test=reset-core --plant=reset_edge
LANETB_PLANT_ports := ports --test=load --updates=60 --plant=ports
LANETB_PLANT_ecc := ecc --test=load --updates=60 --plant=ecc
LANETB_PLANT_load := load --test=load --updates=60 --plant=load
LANETB_PLANT_progress := progress --test=load --updates=60 --plant=progress
LANETB_PLANT_state := closed --test=load --updates=60 --plant=state
LANETB_PLANT_order := order --test=load --updates=60 --plant=order
LANETB_PLANT_spacing := spacing --test=spacing --plant=spacing
LANETB_PLANT_priority := priority --test=priority --plant=priority
LANETB_PLANT_abort := abort --test=abort --aborts=40 --plant=abort_gen
LANETB_PLANT_stale := order,issue,update-state --test=stale --plant=stale
LANETB_PLANT_stale-close := stale --test=stale --plant=stale_close
LANETB_PLANT_timeout := timeout --test=timeout --plant=timeout
LANETB_PLANT_reset-core := reset --test=reset-core --plant=reset
LANETB_PLANT_reset-lane := reset --test=reset-lane --plant=reset

lane-tb-negative: $(addprefix lane-tb-plant-,$(LANETB_PLANTS))

lane-tb-plant-%: $(LANETB_BIN)
	@test -n "$(LANETB_PLANT_$*)" || { echo "no planted case named $*"; exit 1; }
	sim/lane/expect_fail.sh $(firstword $(LANETB_PLANT_$*)) -- $(LANETB_BIN) $(wordlist 2,20,$(LANETB_PLANT_$*))

# LINE COVERAGE
# Outside CI. One coverage file is written per test and merged. Only the totals are printed.
LANETB_COV := $(LANETB_BUILD)/cov
LANETB_COV_BIN := $(LANETB_COV)/obj/lane_tb

$(LANETB_COV_BIN): $(LANETB_RTL) $(LANETB_SOURCES) $(LANETB_HEADERS) $(LANETB_MODEL_LIB)
	@mkdir -p $(LANETB_COV)/obj
	$(subst -Mdir $(LANETB_OBJ),-Mdir $(LANETB_COV)/obj --coverage-line,$(LANETB_VERILATOR)) \
		$(LANETB_PACKAGES) rtl/lane/update_lane.sv $(abspath $(LANETB_SOURCES)) \
		> $(LANETB_COV)/build.log 2>&1 || { tail -40 $(LANETB_COV)/build.log; exit 1; }

# The figures are printed even when a test fails, and the target then fails with it.
lane-tb-coverage: $(LANETB_COV_BIN)
	rm -f $(LANETB_COV)/run.*.dat
	@status=0; \
	$(LANETB_COV_BIN) --test=all --updates=3000 --aborts=96 --coverage=$(LANETB_COV)/run > $(LANETB_COV)/run.log 2>&1 \
		|| status=1; \
	tail -1 $(LANETB_COV)/run.log; \
	verilator_coverage --write $(LANETB_COV)/merged.dat $(LANETB_COV)/run.*.dat || exit 1; \
	verilator_coverage --annotate $(LANETB_COV)/annotated $(LANETB_COV)/merged.dat | grep -i "total coverage" || exit 1; \
	exit $$status

# LONG RUN
LANETB_LONG_SEEDS := 7 8 9 10

lane-tb-long: $(LANETB_BIN)
	@status=0; for seed in $(LANETB_LONG_SEEDS); do \
		echo "$(LANETB_BIN) --test=all --updates=25000 --aborts=192 --seed=$$seed"; \
		$(LANETB_BIN) --test=all --updates=25000 --aborts=192 --seed=$$seed > $(LANETB_BUILD)/long-$$seed.log 2>&1 || status=1; \
		grep -E '^(load|reject|spacing|abort|timeout|reset|two-clock)' $(LANETB_BUILD)/long-$$seed.log; \
		tail -1 $(LANETB_BUILD)/long-$$seed.log; \
	done; exit $$status
