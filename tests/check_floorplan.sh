#!/usr/bin/env bash
# The floorplan check must pass the placed design, and fail it once a spare group is gone or a feed strap
# straddles a macro halo.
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

python3 tests/cases/feed_strap_moved.py "$flow_dir/7_place.def" "$work/feed_strap_moved.def" || exit 1
python3 scripts/check_floorplan.py --def "$work/feed_strap_moved.def" --chains "$flow_dir/scan_chains.txt" \
    --settings flow/config.tcl > "$work/strap.txt"
strap=$?

grep "spare distance" "$work/good.txt" "$work/bad.txt"
grep "feed straps" "$work/good.txt" "$work/strap.txt"
if [ $good -ne 0 ]; then
    echo "FAIL the placed design does not pass"
    exit 1
fi
if [ $bad -eq 0 ] || ! grep -q "^FAIL spare distance" "$work/bad.txt"; then
    echo "FAIL the design without a spare group passes the spare distance check"
    exit 1
fi
if [ $strap -eq 0 ] || ! grep -q "^FAIL feed straps" "$work/strap.txt"; then
    echo "FAIL the design with a feed strap across a halo edge passes the feed strap check"
    exit 1
fi
echo "PASS check_floorplan fails on a missing spare group and on a feed strap across a halo edge"
