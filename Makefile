# archerfish-vtx build
BUILD   ?= build
CXX     ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
PYTHON  ?= python3
export TMPDIR ?= /tmp

.PHONY: all ci lint model release
all: ci

include $(sort $(wildcard mk/*.mk))

ci:
	$(PYTHON) scripts/run_ci.py tests/ci.d

# Full-size runs, outside CI
release: model-range model-fit model lane-tb-long ooc-lane-math synth pins pnr-seeds top-tb-long
