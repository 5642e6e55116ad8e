#!/usr/bin/env bash
# Build the testbench once with Verilator and run every plusargs entry of
# design.json, as sign-off does. With SIM_RUN set (the four-state simulator's
# run command, from the top Makefile) each run is repeated there too. RTL_DIR
# takes the RTL from another folder, for the bench's bad-input tests, and
# DESIGN_JSON another design file, such as the patched copy of a revision.
# BENCH_LANES sets the bench's top parameter LANES and has the bench pass it to
# wbh. Without it the design is built as configured.
set -u
cd "$(dirname "$0")/.."

out=${BENCH_DIR:-build/bench}
threads=${BENCH_THREADS:-4}
rtl_dir=${RTL_DIR:-rtl}
lanes=${BENCH_LANES:-}
cell_model=${CELL_MODEL:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
mkdir -p "$out"

# sources, defines and runs from design.json
python3 - "$out" "$rtl_dir" "${DESIGN_JSON:-design.json}" <<'EOF'
import json, sys
out, rtl_dir, design_json = sys.argv[1:4]
design = json.load(open(design_json))
bench = design["bench"]
files = ["+define+%s" % name for name in design.get("defines") or []]
files += ["macros/%s.sv" % name for name in design.get("macros") or []]
files += [rtl_dir + name[3:] if name.startswith("rtl/") else name for name in design["files"]]
files += bench["files"]
open(out + "/files.f", "w").write("\n".join(files) + "\n")
open(out + "/runs.txt", "w").write("\n".join(bench["plusargs"]) + "\n")
open(out + "/period.txt", "w").write("%s\n" % design["clocks"][0]["period_ns"])
open(out + "/top.txt", "w").write(bench["top"] + "\n")
EOF
top=$(cat "$out/top.txt")
period=$(cat "$out/period.txt")

if [ ! -e "$cell_model" ]; then
    echo "cell models not found: $cell_model"
    exit 1
fi

parameters=()
if [ -n "$lanes" ]; then
    parameters=("-GLANES=$lanes" "+define+WBH_TB_PASS_LANES")
    echo "building $top at $lanes lanes"
else
    echo "building $top"
fi
rm -f "$out/obj/$top"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    --top-module "$top" "${parameters[@]}" -Mdir "$out/obj" -o "$top" -v "$cell_model" -f "$out/files.f" \
    > "$out/build.log" 2>&1
if [ ! -x "$out/obj/$top" ]; then
    grep -A4 '%Error' "$out/build.log" | head -40
    echo "build failed"
    exit 1
fi

# a run passes when its last line of its own is BENCH PASS and nothing failed
judge() {
    local log=$1
    local last
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        return 0
    fi
    return 1
}

failed=0
start=$(date +%s.%N)
while read -r plusargs; do
    [ -z "$plusargs" ] && continue
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log="$out/$name.log"
    # shellcheck disable=SC2086
    timeout 120 "$out/obj/$top" $plusargs +period_ns="$period" > "$log" 2>&1
    if judge "$log"; then
        result=PASS
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    printf '%-22s %s  %s\n' "$name" "$result" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done < "$out/runs.txt"
elapsed=$(echo "$(date +%s.%N) - $start" | bc)
echo "twelve runs took ${elapsed} s"
if [ "$(echo "$elapsed > 40" | bc)" = 1 ]; then
    echo "the runs take longer than 40 s together"
    failed=$((failed + 1))
fi

if [ -n "${SIM_RUN:-}" ]; then
    while read -r plusargs; do
        [ -z "$plusargs" ] && continue
        name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
        log="$out/$name.four_state.log"
        # shellcheck disable=SC2086
        timeout 1800 $SIM_RUN -v "$cell_model" -f "$out/files.f" --top "$top" "${parameters[@]}" $plusargs \
            +period_ns="$period" > "$log" 2>&1
        status=$?
        if [ $status -eq 0 ] && judge "$log"; then
            result=PASS
        else
            result=FAIL
            failed=$((failed + 1))
        fi
        printf '%-22s %s (four-state)\n' "$name" "$result"
    done < "$out/runs.txt"
fi

if [ $failed -ne 0 ]; then
    echo "$failed failed"
    exit 1
fi
echo "all runs pass"
