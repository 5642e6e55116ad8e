#!/usr/bin/env bash
# The clock tree judge must pass the routed layout's report and fail a short SRAM lead, a missing clock, an
# unreadable line and constraints that limit clock-pin slew.
set -uo pipefail
cd "$(dirname "$0")/.."
report=${1:?the clock report of the routed layout is needed}
work=${2:-build/scripts/tests}/clock_tree
sdc="constraints/wbh_func.sdc constraints/wbh_shift.sdc"
rm -rf "$work"
mkdir -p "$work"

# shellcheck disable=SC2086
python3 scripts/check_clock_tree.py --report "$report" --sdc $sdc > "$work/good.txt"
good=$?
grep -h "^FAIL" "$work/good.txt"
failed=0
if [ $good -ne 0 ]; then
    echo "FAIL the routed layout's clock report does not pass"
    failed=1
fi

# fault, line that must fail
for case in "short_lead sram.lead.FF" "missing_clock clock.fab_clk.FF" "unreadable clock.tree:"; do
    set -- $case
    python3 tests/cases/clock_report_doctored.py "$1" "$report" "$work/$1.rpt" || exit 1
    # shellcheck disable=SC2086
    python3 scripts/check_clock_tree.py --report "$work/$1.rpt" --sdc $sdc > "$work/$1.txt"
    bad=$?
    grep -h "^FAIL" "$work/$1.txt"
    if [ $bad -eq 0 ] || ! grep -q "^FAIL $2" "$work/$1.txt"; then
        echo "FAIL the clock report with a $1 fault passes"
        failed=1
    fi
done

python3 scripts/check_clock_tree.py --report "$report" --sdc tests/cases/clock_slew_limit.sdc > "$work/slew.txt"
bad=$?
grep -h "^FAIL" "$work/slew.txt"
if [ $bad -eq 0 ] || ! grep -q "^FAIL clock pin slew" "$work/slew.txt"; then
    echo "FAIL constraints with a clock-pin slew limit pass unmeasured"
    failed=1
fi
[ $failed -eq 0 ] && echo "PASS check_clock_tree fails on a short lead, a missing clock, an unreadable line and a slew limit"
exit $failed
