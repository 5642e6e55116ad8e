#!/usr/bin/env bash
# The floorplan check must pass the placed design and fail it once a spare group is gone.
set -uo pipefail
cd "$(dirname "$0")/.."
flow_dir=${1:-build/flow}
work=$flow_dir/tests
mkdir -p "$work"

python3 scripts/check_floorplan.py --def "$flow_dir/7_place.def" --chains "$flow_dir/scan_chains.txt" \
    --settings flow/config.tcl > "$work/good.txt"
good=$?

python3 tests/cases/spare_group_removed.py "$flow_dir/7_place.def" "$work/spare_group_removed.def" || exit 1
python3 scripts/check_floorplan.py --def "$work/spare_group_removed.def" --chains "$flow_dir/scan_chains.txt" \
    --settings flow/config.tcl > "$work/bad.txt"
bad=$?

grep "spare distance" "$work/good.txt" "$work/bad.txt"
if [ $good -ne 0 ]; then
    echo "FAIL the placed design does not pass"
    exit 1
fi
if [ $bad -eq 0 ] || ! grep -q "^FAIL spare distance" "$work/bad.txt"; then
    echo "FAIL the design without a spare group passes the spare distance check"
    exit 1
fi
echo "PASS check_floorplan fails on a missing spare group"
