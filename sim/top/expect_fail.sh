#!/bin/sh
# Passes only when the run fails with the given message, so a planted fault must be caught by its own check.
set -u
message=$1
shift
output=$("$@" 2>&1)
status=$?
echo "$output" | grep -E "^(FAIL|PASS)" | head -8
if [ $status -eq 0 ]; then echo "planted fault not detected"; exit 1; fi
if [ $status -ne 1 ]; then echo "planted run ended with status $status, not a check failure"; exit 1; fi
if ! echo "$output" | grep -q -- "$message"; then echo "planted run failed without the message '$message'"; exit 1; fi
echo "planted fault detected: $message"
