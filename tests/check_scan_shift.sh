#!/usr/bin/env bash
# The scan shift check must pass the routed netlist and fail it with a chain link cut or swapped, or with two
# flops out of order in the chain listing.
set -uo pipefail
cd "$(dirname "$0")/.."
flow_dir=${1:-build/flow}
work=${2:-build/scripts/tests}/scan_shift
simulator=${SIM_CHECK_RUN:?the simulator command is not set}
options=${SIM_GATE_OPTIONS:-}
rm -rf "$work"
mkdir -p "$work"

shift_check() {
    python3 scripts/check_scan_shift.py --simulator "$simulator" --gate-options="$options" --netlist "$1" \
        --chains "$2" --out "$work/$3" > "$work/$3.txt"
}

shift_check "$flow_dir/final.v" "$flow_dir/scan_chains.txt" good
good=$?
grep -h "^[A-Z]* scan shift:" "$work/good.txt"
failed=0
if [ $good -ne 0 ]; then
    echo "FAIL the routed netlist does not pass the scan shift check"
    failed=1
fi

# fault, chain that must fail
for case in "cut 3" "swap 5" "order 7"; do
    set -- $case
    python3 tests/cases/scan_link_fault.py "$1" "$flow_dir/final.v" "$flow_dir/scan_chains.txt" \
        "$work/$1.v" "$work/$1_chains.txt" || exit 1
    if [ "$1" = order ]; then
        shift_check "$flow_dir/final.v" "$work/$1_chains.txt" "$1"
    else
        shift_check "$work/$1.v" "$flow_dir/scan_chains.txt" "$1"
    fi
    bad=$?
    grep -h "^FAIL" "$work/$1.txt"
    if [ $bad -eq 0 ] || ! grep -q "^FAIL scan shift chain $2:" "$work/$1.txt"; then
        echo "FAIL the $1 fault in chain $2 passes the scan shift check"
        failed=1
    fi
done
[ $failed -eq 0 ] && echo "PASS check_scan_shift fails on a cut link, a swapped link and a misordered listing"
exit $failed
