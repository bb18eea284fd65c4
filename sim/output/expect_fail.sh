#!/bin/sh
# Usage: expect_fail.sh CHECK COMMAND...  Passes only when COMMAND exits 1 with a FAIL line of CHECK.
check=$1
shift
output=$("$@" 2>&1)
status=$?
echo "$output" | tail -8
if [ $status -ne 1 ]; then echo "planted fault not detected (exit $status)"; exit 1; fi
echo "$output" | grep -q "^FAIL $check:" || { echo "no FAIL line from check $check"; exit 1; }
echo "planted fault caught by $check"
