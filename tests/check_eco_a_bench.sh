#!/usr/bin/env bash
# The testbench of ECO A must fail the base RTL, which issues probes with 4 to 11 free credits.
set -uo pipefail
cd "$(dirname "$0")/.."
source_dir=${1:-build/eco/eco_a/src}
work=${2:-build/eco/eco_a/tests}/bench_base_rtl
rm -rf "$work"
mkdir -p "$work"

python3 scripts/eco_design.py --design "${DESIGN_JSON:-design.json}" --copy "$source_dir" --out "$work/design.json" \
    --rtl-from . || exit 1
DESIGN_JSON=$work/design.json BENCH_DIR=$work tests/run_bench.sh > "$work/summary.txt"
status=$?

cat "$work/summary.txt"
grep -h "probes with" "$work/test=credits.log" | head -n 10
if [ $status -eq 0 ] || ! grep -q "^CASE credits:below_threshold FAIL" "$work/test=credits.log" \
        || ! grep -q "8 probes with 4 free credits" "$work/test=credits.log"; then
    echo "FAIL the base RTL passes the credit threshold cases of ECO A"
    exit 1
fi
echo "PASS the testbench of ECO A fails the base RTL below 12 free credits"
