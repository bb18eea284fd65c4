# archerfish-vtx build
BUILD   ?= build
CXX     ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
PYTHON  ?= python3
export TMPDIR ?= /tmp

.PHONY: all ci lint model release
all: ci

include $(sort $(wildcard mk/*.mk))

# Lists run side by side. The flow list's netlist is read by the triplication and planted-fault
# lists, so those wait for it.
ci:
	$(PYTHON) scripts/run_ci.py --jobs 8 --early flow --early toptb --early common \
	  --after tmr=flow --after planted=flow tests/ci.d

# Full-size runs, outside CI
release: model-range model-fit model lane-tb-long ooc-lane-math synth pins pnr-seeds top-tb-long
