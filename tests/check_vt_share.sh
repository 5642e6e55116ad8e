#!/usr/bin/env bash
# The Vt share check must pass the routed layout and fail it once a third of its RVT cells are SLVT.
set -uo pipefail
cd "$(dirname "$0")/.."
flow_dir=${1:-build/flow}
work=${2:-build/scripts/tests}/vt_share
rm -rf "$work"
mkdir -p "$work"

python3 scripts/check_vt_share.py --def "$flow_dir/final.def" > "$work/good.txt"
good=$?
python3 tests/cases/slvt_doctored.py "$flow_dir/final.def" "$work/slvt.def" || exit 1
python3 scripts/check_vt_share.py --def "$work/slvt.def" > "$work/bad.txt"
bad=$?
rm -f "$work/slvt.def"

cat "$work/good.txt" "$work/bad.txt"
if [ $good -ne 0 ]; then
    echo "FAIL the routed layout does not pass the Vt share check"
    exit 1
fi
if [ $bad -eq 0 ] || ! grep -q "^FAIL vt share: SLVT" "$work/bad.txt"; then
    echo "FAIL the layout with a third of its RVT cells made SLVT passes the Vt share check"
    exit 1
fi
echo "PASS check_vt_share fails on a layout over the SLVT share"
