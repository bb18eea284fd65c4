#!/usr/bin/env bash
# Passes when a planted fault raises the failure count of one of the named checkers.
set -u

checkers=$1
shift
[ "${1:-}" = "--" ] && shift

# Count the failures of the named checkers in a run's checker table.
failures() {
    local total=0 name count
    for name in ${checkers//,/ }; do
        count=$(echo "$1" | awk -v name="$name" '$1 == name && NF == 3 { print $3 }')
        total=$((total + ${count:-0}))
    done
    echo "$total"
}

planted=$("$@" 2>&1)
status=$?
echo "$planted" | grep -E "^(FAIL|PASS|ERROR)" | head -12

# Status 1 is a checker failure. Anything else (a crash, a missing binary, bad options) is not.
if [ "$status" -ne 1 ]; then
    echo "NEGATIVE FAIL: exit status $status, expected 1 from a checker"
    exit 1
fi

# The same run without the plant gives the count that the plant must exceed.
baseline_args=()
for arg in "$@"; do
    case "$arg" in --plant=*) ;; *) baseline_args+=("$arg") ;; esac
done
baseline=$("${baseline_args[@]}" 2>&1)
baseline_status=$?
if [ "$baseline_status" -gt 1 ]; then
    echo "NEGATIVE FAIL: the run without the plant ended with status $baseline_status"
    exit 1
fi

before=$(failures "$baseline")
after=$(failures "$planted")
if [ "$after" -gt "$before" ]; then
    echo "NEGATIVE PASS: $checkers failures rose from $before to $after with the plant"
    exit 0
fi
echo "NEGATIVE FAIL: $checkers failures $before without the plant and $after with it"
exit 1
