#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
make -s model-lib
mkdir -p build/seeding
verilator --cc --exe --build -O2 -j 4 --top-module seeding_lanes -Wno-fatal \
  -Mdir build/seeding/obj -o seeding_tb \
  -CFLAGS "-std=c++17 -O2 -I$PWD/model/include" \
  -LDFLAGS "$PWD/build/model/libvtxmodel.a" \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
  sim/seeding/probes.vlt $(cat sim/seeding/files.f) rtl/core/lane_binder.sv sim/seeding/seeding_lanes.sv \
  "$PWD/sim/seeding/seeding_tb.cpp" > build/seeding/build.log 2>&1 \
  || { tail -40 build/seeding/build.log; exit 1; }
