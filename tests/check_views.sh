#!/usr/bin/env bash
# The views check must pass the views and fail them once one view claims what it is not.
set -uo pipefail
cd "$(dirname "$0")/.."
database=${1:-build/flow}
views=${2:-$database/views}
work=${3:-$views/tests}
python=${VIEWS_PYTHON:-python3}
limits=${VIEWS_LIMITS:-signoff/wbh.limits.toml}
settings=${VIEWS_SETTINGS:-flow/config.tcl}
rm -rf "$work"
mkdir -p "$work"

"$python" scripts/check_views.py --views "$views" --def "$database/final.def" --limits "$limits" --settings "$settings" \
    > "$work/good.txt"
good=$?
tail -n 1 "$work/good.txt"
status=0
if [ $good -ne 0 ]; then
    grep '^FAIL' "$work/good.txt"
    echo "FAIL the views do not pass the views check"
    status=1
fi

for case in fast_from_slow:"liberty fast clock-to-output" lef_pin_removed:"lef pins" sdc_modes_swapped:"sdc func clocks"; do
    name=${case%%:*}
    expected=${case#*:}
    python3 tests/cases/views_doctored.py "$name" "$views" "$work/$name" || exit 1
    "$python" scripts/check_views.py --views "$work/$name" --def "$database/final.def" --limits "$limits" \
        --settings "$settings" > "$work/$name.txt"
    bad=$?
    grep "^FAIL views $expected:" "$work/$name.txt"
    if [ $bad -eq 0 ] || ! grep -q "^FAIL views $expected:" "$work/$name.txt"; then
        echo "FAIL the views with $name pass the check of $expected"
        status=1
    fi
    rm -rf "$work/$name"
done

[ $status -eq 0 ] && echo "PASS check_views fails on a fast view with slow arcs, a missing LEF pin and swapped mode SDCs"
exit $status
