#!/usr/bin/env bash
# The bench must fail a block whose ready and valid outputs fall with the main
# reset stage, one cycle later than the early stage clears them.
set -uo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/bench_bad}
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"

sed -i 's/assign rst_early = early | main;/assign rst_early = main;/' "$work/rtl/wbh_reset_sync.sv"
if ! grep -q 'assign rst_early = main;' "$work/rtl/wbh_reset_sync.sv"; then
    echo "FAIL the late output reset could not be made"
    exit 1
fi

RTL_DIR="$work/rtl" BENCH_DIR="$work/bench" tests/run_bench.sh > "$work/bench.txt" 2>&1
log="$work/bench/test=core_reset.log"
if [ ! -s "$log" ]; then
    tail -n 20 "$work/bench.txt"
    echo "FAIL the core reset run did not run"
    exit 1
fi
grep -m 1 "output high in core reset" "$log"
if ! grep -q "^BENCH FAIL" "$log" || ! grep -q "ready or valid output high in core reset" "$log"; then
    echo "FAIL the bench passes outputs that fall with the main reset stage"
    exit 1
fi
echo "PASS the bench fails outputs that fall with the main reset stage"
