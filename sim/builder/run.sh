#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/buildertb
mkdir -p "$out"

sources="rtl/core/event_builder_pkg.sv rtl/core/event_builder.sv rtl/core/group_monitor.sv sim/builder/builder_tb_top.sv"
harness="sim/builder/harness.cpp sim/builder/cases.cpp sim/builder/reference.cpp"
binary="$out/obj/builder_tb"

# BUILD
# Lint is not this script's job, so warnings from the RTL do not stop the build.
stale=1
if [ -x "$binary" ]; then
  stale=0
  for file in $sources $harness sim/builder/tb.hpp sim/builder/run.sh; do
    [ "$file" -nt "$binary" ] && stale=1
  done
fi
if [ $stale -eq 1 ]; then
  verilator --cc --exe --build -O2 -j 4 -Wno-fatal --top-module builder_tb_top \
    -Mdir "$out/obj" -o builder_tb \
    -CFLAGS "-std=c++17 -O2 -I$PWD/sim/builder" \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
    $sources $(for f in $harness; do echo "$PWD/$f"; done) > "$out/build.log" 2>&1 \
    || { tail -40 "$out/build.log"; echo "FAIL build"; exit 1; }
fi

# RUN
exec "$binary" "$@"
