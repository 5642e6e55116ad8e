#!/usr/bin/env bash
# The bench must fail every mutant of the scan scheduler in tests/mutants. The
# sign-off mutants check keeps this module, so its mutants are built here from
# the RTL source. With BENCH_LANES set, the reference and every mutant are
# built at that number of lanes.
set -uo pipefail
cd "$(dirname "$0")/.."
patch_dir=${1:-tests/mutants/wbh_scan_sched}
work=${2:-build/schedmut}
parallel=${SCHED_MUTANT_JOBS:-4}
threads=${SCHED_MUTANT_THREADS:-2}
lanes=${BENCH_LANES:-}
start=$(date +%s)

for command in patch verilator python3; do
    if ! command -v "$command" > /dev/null; then
        echo "ERROR $command not found"
        exit 1
    fi
done

shopt -s nullglob
patches=("$patch_dir"/*.patch)
if [ ${#patches[@]} -eq 0 ]; then
    echo "ERROR no patches in $patch_dir"
    exit 1
fi

# patched copies of the RTL
mkdir -p "$work"
names=()
unapplied=()
for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file" .patch)
    rm -rf "${work:?}/$name"
    mkdir -p "$work/$name"
    cp -r rtl "$work/$name/rtl"
    if patch -d "$work/$name" -p1 --fuzz=0 --forward --no-backup-if-mismatch --quiet \
        < "$patch_file" > "$work/$name/patch.txt" 2>&1; then
        names+=("$name")
    else
        unapplied+=("$name")
    fi
done

# Every build compiles with -Og, because the default -Os took 240 s to compile
# the bench here against 90 s, and the twelve runs stay far inside the bench's
# 40 s limit. SIM_RUN is cleared to keep each mutant to the Verilator runs.
bench() {
    local name=$1
    local rtl_dir=$2
    rm -rf "${work:?}/$name/bench"
    env -u SIM_RUN MAKEFLAGS="OPT_FAST=-Og OPT_GLOBAL=-Og" BENCH_THREADS="$threads" BENCH_LANES="$lanes" \
        RTL_DIR="$rtl_dir" BENCH_DIR="$work/$name/bench" tests/run_bench.sh > "$work/$name/bench.txt" 2>&1
    echo $? > "$work/$name/status"
}

# reference and mutants side by side
if [ -n "$lanes" ]; then
    echo "benches built at $lanes lanes"
fi
mkdir -p "$work/reference"
for name in reference "${names[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge $parallel ]; do
        wait -n
    done
    rm -f "$work/$name/status"
    if [ "$name" = reference ]; then
        bench reference rtl &
    else
        bench "$name" "$work/$name/rtl" &
    fi
done
wait

# A failed run kills. A bench that did not build, or passed every run only
# too slowly, is an error.
verdict() {
    local name=$1
    local log=$work/$name/bench.txt
    local status
    local run
    status=$(cat "$work/$name/status" 2>/dev/null)
    if [ -z "$status" ] || [ ! -s "$log" ]; then
        echo "error no bench output"
    elif grep -q -e '^build failed' -e '^cell models not found' "$log"; then
        echo "error build failed"
    elif [ "$status" = 0 ] && grep -q '^all runs pass$' "$log"; then
        echo "passed"
    elif grep -q ' FAIL' "$log"; then
        run=$(grep -m 1 ' FAIL' "$log" | awk '{print $1}')
        echo "failed $run $(grep -m 1 -E '^ERROR|%Error' "$work/$name/bench/$run.log" | cut -c 1-100)"
    elif grep -q 'longer than 40 s' "$log"; then
        echo "error every run passed, over the bench's time limit"
    else
        echo "error $(tail -n 1 "$log")"
    fi
}

read -r reference_result reference_detail <<< "$(verdict reference)"
if [ "$reference_result" != passed ]; then
    echo "ERROR the unpatched RTL does not pass the bench: $reference_result $reference_detail"
    tail -n 20 "$work/reference/bench.txt"
    echo "$(( $(date +%s) - start )) s"
    exit 1
fi

killed=0
survived=0
errors=0
for name in "${unapplied[@]}"; do
    printf '%-8s %-30s %s\n' error "$name" "patch does not apply"
    head -n 3 "$work/$name/patch.txt"
    errors=$((errors + 1))
done
for name in "${names[@]}"; do
    read -r result detail <<< "$(verdict "$name")"
    case $result in
        failed)
            printf '%-8s %-30s %s\n' killed "$name" "$detail"
            killed=$((killed + 1))
            ;;
        passed)
            printf '%-8s %s\n' survived "$name"
            survived=$((survived + 1))
            ;;
        *)
            printf '%-8s %-30s %s\n' error "$name" "$detail"
            errors=$((errors + 1))
            ;;
    esac
done

total=$(( ${#names[@]} + ${#unapplied[@]} ))
echo "$total mutants: $killed killed, $survived survived, $errors errors, reference passes, $(( $(date +%s) - start )) s"
if [ $survived -ne 0 ] || [ $errors -ne 0 ]; then
    exit 1
fi
