#!/usr/bin/env bash
# Fails while the Verilog that the sign-off mutants check (version 1.6d) writes
# for a slot-indexed write loses every row but slot 0's in Verilator. This is
# why wbh_scan_sched is kept out of that check's draw.
# Exit 1 is the fault, 2 a case that could not run.
set -uo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/mut_slot_write}
start=$(date +%s)

for command in yosys verilator; do
    if ! command -v "$command" > /dev/null; then
        echo "ERROR $command not found"
        exit 2
    fi
done

rm -rf "$work"
mkdir -p "$work"

# read and write again with the passes of the mutants check
cat > "$work/read.ys" <<EOF
read_slang --top slot_write -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions --unroll-limit 100000 tests/cases/slot_write.sv
setattr -unset keep_hierarchy -unset keep
setattr -mod -unset keep_hierarchy -unset keep
proc
flatten
chformal -remove
delete t:\$print t:\$scopeinfo
tribuf
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_expr -mux_undef -mux_bool
opt_clean
wreduce
opt_clean
write_json $work/rtl.json
EOF
if ! yosys -q -l "$work/read.log" -s "$work/read.ys" > /dev/null 2>&1 ||
    ! yosys -q -l "$work/write.log" -p "read_json $work/rtl.json; pmuxtree; bwmuxmap; write_verilog -noattr $work/written.v" \
        > /dev/null 2>&1; then
    echo "ERROR Yosys stopped (logs in $work)"
    exit 2
fi
echo "written:"
grep -E ' = - \{|= row;|\+:' "$work/written.v"

# Both benches are built as the mutants check builds its own, with unknowns
# randomised. They run side by side, one core each.
bench() {
    local name=$1
    local source=$2
    verilator --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique --top-module slot_write_tb -Mdir "$work/$name" -o bench \
        "$source" tests/cases/slot_write_tb.sv > "$work/$name.build.log" 2>&1 &&
        "$work/$name/bench" +verilator+seed+1 > "$work/$name.log" 2>&1
}
bench source tests/cases/slot_write.sv &
bench written "$work/written.v" &
wait

if ! grep -q '^BENCH PASS$' "$work/source.log" 2>/dev/null; then
    echo "ERROR the bench does not pass on the source (logs in $work)"
    exit 2
fi
if grep -q '^BENCH PASS$' "$work/written.log" 2>/dev/null; then
    echo "PASS every slot keeps its row in the written Verilog, $(( $(date +%s) - start )) s"
    exit 0
fi
if ! grep -q '^BENCH FAIL' "$work/written.log" 2>/dev/null; then
    echo "ERROR the bench gave no verdict on the written Verilog (logs in $work)"
    exit 2
fi
grep -E '^slot (1|15) |^BENCH FAIL' "$work/written.log"
echo "FAIL the written Verilog loses slot-indexed rows, $(( $(date +%s) - start )) s"
exit 1
