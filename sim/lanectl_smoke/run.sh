#!/bin/sh
# Usage: run.sh [+plant=NAME]
set -e
cd "$(dirname "$0")/../.."
BUILD=build/lanectl/smoke
mkdir -p "$BUILD"

verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_lanectl -Mdir "$BUILD" -CFLAGS -O2 \
  -f sim/lanectl_smoke/rtl.f sim/lanectl_smoke/tb_lanectl.sv \
  > "$BUILD.build.log" 2>&1 || { cat "$BUILD.build.log"; exit 1; }

"$BUILD/Vtb_lanectl" "$@"
