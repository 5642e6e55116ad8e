#!/usr/bin/env bash
# The timing check of a revision must fail once its setup misses, once a path outside the change falls below the
# base's worst, and once a figure is missing. Its pass on the revision itself is make eco-a-timing.
set -uo pipefail
cd "$(dirname "$0")/.."
base_dir=${1:-build/flow}
eco_dir=${2:-build/eco/eco_a}
work=${3:-$eco_dir/tests}/eco_timing
rm -rf "$work"
mkdir -p "$work"
base=$base_dir/reports/final_summary.rpt
summary=$eco_dir/reports/final_summary.rpt
worst=$(awk '$1 == "setup_wns_slow" {print $2}' "$base")
[ -n "$worst" ] || { echo "FAIL no setup_wns_slow in $base"; exit 1; }

status=0
for case in "setup_wns_slow -4.9" "other_setup_slow $(awk -v worst="$worst" 'BEGIN {printf "%.1f", worst - 0.1}')" "other_setup_slow"; do
    name=$(echo "$case" | tr ' ' '_')
    python3 tests/cases/summary_figure.py "$summary" "$work/$name.rpt" $case || exit 1
    python3 scripts/check_eco_timing.py --base "$base" --eco "$work/$name.rpt" > "$work/$name.txt" 2>&1
    result=$?
    tail -n 1 "$work/$name.txt"
    if [ $result -eq 0 ] || ! grep -q "^FAIL eco timing" "$work/$name.txt"; then
        echo "FAIL the timing check passes a summary with $case"
        status=1
    fi
done
[ $status -eq 0 ] && echo "PASS check_eco_timing fails on a setup miss, on a path below the base's worst and on a missing figure"
exit $status
