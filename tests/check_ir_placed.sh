#!/usr/bin/env bash
# The placed drop check must fail a report with VSS over the limit, a missing net, an unreadable line and a
# missing report, and pass one with both nets under the limit. The copies are made from the report that the
# placed layout's run wrote, so the layout tool is not started again.
set -uo pipefail
cd "$(dirname "$0")/.."
report=${1:?the drop report of the placed layout is needed}
work=${2:-build/scripts/tests}/ir_placed
rm -rf "$work"
mkdir -p "$work"

python3 scripts/check_ir_placed.py --report "$report" > "$work/layout.txt"
cat "$work/layout.txt"
failed=0
if ! grep -q "^[A-Z]* ir placed VDD: " "$work/layout.txt" || ! grep -q "^[A-Z]* ir placed VSS: " "$work/layout.txt"; then
    echo "FAIL the placed layout's report gives no verdict for each net"
    failed=1
fi

# fault, line that must fail
for case in "over VSS" "missing_net VDD" "unreadable line"; do
    set -- $case
    python3 tests/cases/ir_report_doctored.py "$1" "$report" "$work/$1.rpt" || exit 1
    python3 scripts/check_ir_placed.py --report "$work/$1.rpt" > "$work/$1.txt"
    bad=$?
    grep -h "^FAIL" "$work/$1.txt"
    if [ $bad -eq 0 ] || ! grep -q "^FAIL ir placed:\? \?$2" "$work/$1.txt"; then
        echo "FAIL the drop report with a $1 fault passes"
        failed=1
    fi
done

python3 scripts/check_ir_placed.py --report "$work/no_such.rpt" > "$work/missing.txt"
bad=$?
grep -h "^FAIL" "$work/missing.txt"
if [ $bad -eq 0 ]; then
    echo "FAIL a missing drop report passes"
    failed=1
fi

python3 tests/cases/ir_report_doctored.py under "$report" "$work/under.rpt" || exit 1
if ! python3 scripts/check_ir_placed.py --report "$work/under.rpt" > "$work/under.txt"; then
    cat "$work/under.txt"
    echo "FAIL a report with both nets at 1% does not pass"
    failed=1
fi
[ $failed -eq 0 ] && echo "PASS check_ir_placed fails on a net over the limit, a missing net, an unreadable line and a missing report"
exit $failed
