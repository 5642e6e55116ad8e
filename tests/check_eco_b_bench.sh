#!/usr/bin/env bash
# The testbench of ECO B must fail the RTL of ECO A, in which a read-for-ownership does not squash.
set -uo pipefail
cd "$(dirname "$0")/.."
source_dir=${1:-build/eco/eco_b/src}
rtl_dir=${2:-build/eco/eco_a/src}
work=${3:-build/eco/eco_b/tests}/bench_eco_a_rtl
rm -rf "$work"
mkdir -p "$work"

python3 scripts/eco_design.py --design "${DESIGN_JSON:-design.json}" --copy "$source_dir" --out "$work/design.json" \
    --rtl-from "$rtl_dir" || exit 1
DESIGN_JSON=$work/design.json BENCH_DIR=$work tests/run_bench.sh > "$work/summary.txt"
status=$?

cat "$work/summary.txt"
grep -h "^CASE races:" "$work/test=races.log"
if [ $status -eq 0 ] || ! grep -q "^CASE races:snoop_type_1_pass_through FAIL" "$work/test=races.log"; then
    echo "FAIL the RTL of ECO A passes the read-for-ownership race cases of ECO B"
    exit 1
fi
echo "PASS the testbench of ECO B fails the RTL of ECO A on a read-for-ownership"
