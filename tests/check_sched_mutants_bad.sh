#!/usr/bin/env bash
# The scheduler's mutant check must fail on an empty patch, which leaves the
# RTL as it is and survives the bench.
set -uo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/schedmut/bad}
rm -rf "$work"
mkdir -p "$work/patches"
: > "$work/patches/no_change.patch"

tests/check_sched_mutants.sh "$work/patches" "$work/mutants" > "$work/check.txt" 2>&1
status=$?
cat "$work/check.txt"

if [ $status -eq 0 ]; then
    echo "FAIL the check passes an empty patch"
    exit 1
fi
if ! grep -q '^survived *no_change' "$work/check.txt" || ! grep -q '^1 mutants: 0 killed, 1 survived, 0 errors' "$work/check.txt"; then
    echo "FAIL the check fails, but not on the empty patch surviving"
    exit 1
fi
echo "PASS the check fails on an empty patch, which survives"
