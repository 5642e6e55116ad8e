#!/usr/bin/env bash
# usage: tools/eqcheck_job.sh NETLIST STAGES WORK
# Proves NETLIST, a synthesized or routed netlist of wbh, equal to the RTL of design.json, read with its defines.
# Exits 0 only on a proof.
set -euo pipefail

netlist=$1
stages=$2
work=$3
libraries=${EQ_LIBRARIES:-build/synth/libraries.txt}
lanes=${LANES:-32}
threads=${EQ_THREADS:-4}
wall=${EQ_WALL_S:-3600}
design=${DESIGN_JSON:-design.json}

for tool in gatesyn eqcheck python3; do
    command -v "$tool" >/dev/null || { echo "eqcheck job: $tool is not installed" >&2; exit 5; }
done
for input in "$netlist" "$stages" "$libraries" "$design"; do
    [ -e "$input" ] || { echo "eqcheck job: $input is missing" >&2; exit 5; }
done

# eqcheck refuses a path through a symbolic link and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t include < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1])).get("inc") or []))' "$design")
mapfile -t defines < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1])).get("defines") or []))' "$design")
read_args=(--unit-per-file -G "LANES=$lanes")
for dir in "${include[@]}"; do
    [ -n "$dir" ] && read_args+=(-I "$dir")
done
for define in "${defines[@]}"; do
    [ -n "$define" ] && read_args+=(-D "$define")
done
mapfile -t cell_libs < <(grep -v '/fakeram' "$libraries")
mapfile -t macro_libs < <(grep '/fakeram' "$libraries")
lib_args=()
for lib in "${cell_libs[@]}" "${macro_libs[@]}"; do
    lib_args+=(--lib "$lib")
done

# reference without the scan outputs, which the layout rewires
gatesyn ref --top wbh "${lib_args[@]}" "${read_args[@]}" --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" "${rtl[@]}" 2> "$work/ref.log" \
    || { echo "eqcheck job: the reference could not be written, see $work/ref.log" >&2; exit 4; }

# the netlist copy keeps scan_out as an inner wire
python3 - "$netlist" "$work/in/wbh.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = text.index(");")
ports = re.sub(r"\bscan_out,\s*", "", text[:head], count=1)
body, count = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out;)", r"\1wire\2", text[head:], count=1, flags=re.M)
if count != 1 or ports == text[:head]:
    sys.exit("eqcheck job: scan_out not found in the netlist's header")
open(sys.argv[2], "w").write(ports + body)
PY
cp -r "$stages" "$work/in/stages"

# an x in the reference may take any value only where the RTL leaves it open
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
    golden_x=dont_care
    echo "eqcheck job: the reference leaves values open, golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found" | head -20
fi

# the SRAM views make the macros boxes that are compared at their pins
liberty=$(printf "'%s', " "${cell_libs[@]}" "${macro_libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    "$(dirname "$0")/eqcheck_job.yaml" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 20 run.log
case $status in
    0) echo "eqcheck job: equivalent" ;;
    1) echo "eqcheck job: NOT equivalent (exit 1)" ;;
    2) echo "eqcheck job: no answer (exit 2), which is no pass" ;;
    *) echo "eqcheck job: the check could not run (exit $status)" ;;
esac
exit $status
