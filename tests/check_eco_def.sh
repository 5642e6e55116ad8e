#!/usr/bin/env bash
# The DEF check of a revision must pass it, and fail it once a base cell is moved or the spare limit is below its use.
set -uo pipefail
cd "$(dirname "$0")/.."
base_dir=${1:-build/flow}
eco_dir=${2:-build/eco/eco_a}
work=${3:-$eco_dir/tests}/eco_def
rm -rf "$work"
mkdir -p "$work"

python3 scripts/check_eco_def.py --base "$base_dir/final.def" --eco "$eco_dir/final.def" > "$work/good.txt"
good=$?

# a cell of the compare's cone, which the change rewires but must leave in place
cell=$(awk '$1 == "base_cells_rewired" && $2 > 0 {print $3}' "$work/good.txt")
python3 tests/cases/def_cell_moved.py "$eco_dir/final.def" "$work/moved.def" "${cell:-missing}" || exit 1
python3 scripts/check_eco_def.py --base "$base_dir/final.def" --eco "$work/moved.def" > "$work/moved.txt"
moved=$?
rm -f "$work/moved.def"

# a spare limit one below the revision's use
used=$(awk '$1 == "spare_gates" {print $2}' "$work/good.txt")
limit=$(( ${used:-1} - 1 ))
python3 scripts/check_eco_def.py --base "$base_dir/final.def" --eco "$eco_dir/final.def" --max-spares $limit \
    > "$work/spares.txt"
spares=$?

tail -n 1 "$work/good.txt" "$work/moved.txt" "$work/spares.txt"
status=0
if [ $good -ne 0 ]; then
    echo "FAIL the revision does not pass the DEF check"
    status=1
fi
if [ $moved -eq 0 ] || ! grep -q "^FAIL eco def: .* 1 moved cells" "$work/moved.txt"; then
    echo "FAIL the revision with a moved cell passes the DEF check"
    status=1
fi
if [ $spares -eq 0 ] || ! grep -q "^FAIL eco def: [0-9]* spare gates used, limit $limit\$" "$work/spares.txt"; then
    echo "FAIL the revision passes a spare limit of $limit"
    status=1
fi
[ $status -eq 0 ] && echo "PASS check_eco_def fails on a moved cell and on spare use over the limit"
exit $status
