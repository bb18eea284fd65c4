#!/bin/sh
# Lint of the host side in Verilator and elaboration in Yosys read_slang.
set -u
mkdir -p build/host
status=0
verilator --lint-only -Wall --top-module host_top sim/host/lint.vlt -f sim/host/rtl.f > build/host/lint.log 2>&1 || status=1
yosys -q -p "read_slang -f sim/host/rtl.f --top host_top; hierarchy -check -top host_top" > build/host/slang.log 2>&1 || status=1
cat build/host/lint.log build/host/slang.log | grep -v '^- ' | head -40
[ $status -eq 0 ] && echo "host lint and read_slang clean" || echo "FAIL host lint"
exit $status
