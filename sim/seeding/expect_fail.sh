#!/bin/sh
check="$1"
shift
[ "$1" = "--" ] && shift
output=$("$@" 2>&1)
status=$?
echo "$output" | tail -20
if [ "$status" -eq 0 ]; then
  echo "planted fault not caught: the run passed"
  exit 1
fi
if ! echo "$output" | grep -Eq "^check $check +[0-9]+ FAILED"; then
  echo "planted fault not caught by the $check check"
  exit 1
fi
echo "planted fault caught by the $check check"
