#!/bin/sh
# Passes only when a planted run fails through the named checker.
set -u
checker=$1
shift

output=$("$@" 2>&1)
status=$?
echo "$output" | grep -E "^(FAIL|PASS)" | head -8

# Status 1 is a checker failure. A crash, a missing binary or a bad option is not.
if [ "$status" -ne 1 ]; then
  echo "NEGATIVE FAIL: exit status $status, expected 1 from a checker"
  exit 1
fi
if ! echo "$output" | grep -q "^FAIL $checker:"; then
  echo "NEGATIVE FAIL: the $checker checker did not report the planted fault"
  exit 1
fi
echo "NEGATIVE PASS: the $checker checker caught the planted fault"
