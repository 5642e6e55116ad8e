#!/usr/bin/env bash
# The reset check must pass the RTL and fail a copy whose AHB ready flag has lost its fabric reset.
set -uo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/scripts/tests}/reset_x
simulator=${SIM_CHECK_RUN:?the simulator command is not set}
rm -rf "$work"
mkdir -p "$work"

python3 tests/cases/ahb_ready_reset_removed.py . "$work/mutant" || exit 1
python3 scripts/check_reset_x.py --simulator "$simulator" --rtl --out "$work/good" > "$work/good.txt"
good=$?
python3 scripts/check_reset_x.py --simulator "$simulator" --rtl --rtl-root "$work/mutant" --out "$work/bad" \
    > "$work/bad.txt"
bad=$?

grep -h "reset x" "$work/good.txt" "$work/bad.txt"
if [ $good -ne 0 ]; then
    echo "FAIL the RTL does not pass the reset check"
    exit 1
fi
if [ $bad -eq 0 ] || ! grep -q "^  FAIL ahb_hreadyout is x" "$work/bad.txt"; then
    echo "FAIL the RTL without the ready flag's reset passes the reset check"
    exit 1
fi
echo "PASS check_reset_x fails on a register without its reset"
