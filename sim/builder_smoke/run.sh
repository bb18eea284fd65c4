#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/builder/smoke
mkdir -p "$out"
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module builder_smoke_tb -Mdir "$out/obj" -o builder_smoke \
  -CFLAGS "-O2" \
  rtl/core/event_builder_pkg.sv rtl/core/event_builder.sv rtl/core/group_monitor.sv \
  sim/builder_smoke/builder_smoke_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/obj/builder_smoke" "$@"
