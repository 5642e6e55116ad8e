#!/usr/bin/env bash
# The XOR check of a revision must fail on a copy of its GDS with one gate shape moved. Its pass on the
# revision itself is make eco-a-xor.
set -uo pipefail
cd "$(dirname "$0")/.."
base_dir=${1:-build/flow}
eco_dir=${2:-build/eco/eco_a}
work=${3:-$eco_dir/tests}/eco_xor
python=${ECO_PYTHON:-python3}
rm -rf "$work"
mkdir -p "$work"

"$python" tests/cases/gds_gate_moved.py "$eco_dir/final.gds" "$work/moved.gds" INVx4_ASAP7_75t_R || exit 1
"$python" scripts/check_eco_xor.py --base "$base_dir/final.gds" --eco "$work/moved.gds" > "$work/moved.txt"
moved=$?
rm -f "$work/moved.gds"

grep -E "^layer 7/0|FAIL|PASS" "$work/moved.txt"
if [ $moved -eq 0 ] || ! grep -q "^layer 7/0 xor [1-9]" "$work/moved.txt"; then
    echo "FAIL the GDS with a moved gate shape passes the XOR check"
    exit 1
fi
echo "PASS check_eco_xor fails on a moved gate shape"
