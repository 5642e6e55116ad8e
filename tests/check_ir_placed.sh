#!/usr/bin/env bash
# The placed drop check must fail a report with VSS over the limit, with or without the probes, a missing net or
# probed net, a run without probes, an unreadable line and a missing report, and pass one with every drop under
# the limit. The copies are made from the report that the placed layout's run wrote, so the layout tool is not
# started again.
set -uo pipefail
cd "$(dirname "$0")/.."
report=${1:?the drop report of the placed layout is needed}
work=${2:-build/scripts/tests}/ir_placed
rm -rf "$work"
mkdir -p "$work"

python3 scripts/check_ir_placed.py --report "$report" > "$work/layout.txt"
cat "$work/layout.txt"
failed=0
for line in "ir placed VDD" "ir placed VSS" "ir probed VDD" "ir probed VSS"; do
    if ! grep -q "^[A-Z]* $line: " "$work/layout.txt"; then
        echo "FAIL the placed layout's report gives no verdict for $line"
        failed=1
    fi
done

# fault, line that must fail
for case in "over|ir placed VSS:" "probed_over|ir probed VSS:" "missing_net|ir placed VDD:" \
            "missing_probed|ir probed VDD:" "no_probes|ir probed VDD: no rail point" "unreadable|ir placed: line"; do
    fault=${case%%|*}
    expected=${case#*|}
    python3 tests/cases/ir_report_doctored.py "$fault" "$report" "$work/$fault.rpt" || exit 1
    python3 scripts/check_ir_placed.py --report "$work/$fault.rpt" > "$work/$fault.txt"
    bad=$?
    grep -h "^FAIL" "$work/$fault.txt"
    if [ $bad -eq 0 ] || ! grep -q "^FAIL $expected" "$work/$fault.txt"; then
        echo "FAIL the drop report with the $fault fault passes"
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
    echo "FAIL a report with every drop at 1% does not pass"
    failed=1
fi
[ $failed -eq 0 ] && echo "PASS check_ir_placed fails on a drop over the limit with or without probes, a missing net, a run without probes, an unreadable line and a missing report"
exit $failed
