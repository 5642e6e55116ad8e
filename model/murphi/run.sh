#!/bin/bash
# Usage: run.sh [build directory]. Exits non-zero when any run differs from
# its expected result, including a run that was expected to fail and passed.

set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/model}
mkdir -p "$out"
status=0

printf '%-34s %-8s %12s %8s  %s\n' run expect states seconds result

# check NAME MODEL THREADS EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or a piece of the message of the property that must fail.
check() {
  local name=$1 model=$2 threads=$3 expect=$4
  shift 4

  cp "$here/$model.m" "$out/$name.m"
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $key: [^;]*;" "$out/$name.m"; then
      echo "$name: no constant $key in $model.m"
      status=1
      return
    fi
    sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$out/$name.m"
  done

  if ! rumur --quiet --threads "$threads" --output "$out/$name.c" "$out/$name.m" ||
     ! cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c"; then
    echo "$name: generation or compile failed"
    status=1
    return
  fi

  local start end rc
  start=$(date +%s.%N)
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  end=$(date +%s.%N)

  local states result
  states=$(grep -o '[0-9]* states,' "$out/$name.log" | tail -1 | cut -d' ' -f1)
  if [ $rc -eq 124 ]; then
    result="timeout"
  elif [ $rc -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    result="pass"
  elif [ $rc -eq 1 ]; then
    result=$(sed -n '/error trace for the error:/{n;n;p;q}' "$out/$name.log" \
      | sed -e 's/^[[:space:]]*//' -e 's/[^ ]*\.m:[0-9.-]*: //')
    [ -n "$result" ] || result="fail (no message)"
  else
    result="crash (exit $rc)"
  fi

  local verdict=ok
  if [ "$expect" = pass ]; then
    [ "$result" = pass ] || verdict=UNEXPECTED
  else
    case "$result" in
      *"$expect"*) ;;
      *) verdict=UNEXPECTED ;;
    esac
  fi
  [ $verdict = ok ] || status=1

  printf '%-34s %-8s %12s %8.1f  %s %s\n' "$name" \
    "$([ "$expect" = pass ] && echo pass || echo fail)" "${states:-?}" \
    "$(echo "$end - $start" | bc)" "$verdict" "$result"
}

# message model: LLC rule by squash rule, then the read-for-ownership races alone
for rule in CLEAN_AT_PROBE PENDING_UNTIL_DONE PENDING_KEPT_DIRTY_BY_REWRITE; do
  for rfo in false true; do
    expect="read returns the newest write"
    threads=1
    if [ $rule = PENDING_KEPT_DIRTY_BY_REWRITE ]; then
      expect=pass
      threads=4
    fi
    check "messages_${rule,,}_rfo_$rfo" messages $threads "$expect" \
      LLC_RULE=$rule SQUASH_ON_RFO=$rfo
  done
done

check messages_clean_at_probe_rfo_false_isolated messages 4 pass \
  LLC_RULE=CLEAN_AT_PROBE SQUASH_ON_RFO=false EVICT_ONLY_AFTER_HARVEST=true
check messages_clean_at_probe_rfo_true_isolated messages 1 "read returns the newest write" \
  LLC_RULE=CLEAN_AT_PROBE SQUASH_ON_RFO=true EVICT_ONLY_AFTER_HARVEST=true
check messages_pending_until_done_rfo_false_isolated messages 1 "read returns the newest write" \
  LLC_RULE=PENDING_UNTIL_DONE SQUASH_ON_RFO=false EVICT_ONLY_AFTER_HARVEST=true
check messages_pending_until_done_rfo_true_isolated messages 1 "read returns the newest write" \
  LLC_RULE=PENDING_UNTIL_DONE SQUASH_ON_RFO=true EVICT_ONLY_AFTER_HARVEST=true

# one line probed twice
check messages_one_line_rfo_false messages 4 pass \
  LINES=1 NOTIFICATIONS=2 CREDITS=2 NEWEST_VERSION=3 SQUASH_ON_RFO=false
check messages_one_line_rfo_true messages 4 pass \
  LINES=1 NOTIFICATIONS=2 CREDITS=2 NEWEST_VERSION=3 SQUASH_ON_RFO=true

# tracker pipeline: squash rules, then the re-check and the LLC write delay removed
check tracker_rfo_false tracker 4 pass SQUASH_ON_RFO=false
check tracker_rfo_true tracker 4 pass SQUASH_ON_RFO=true
check tracker_two_credits tracker 4 pass CREDITS=2
check tracker_no_recheck tracker 1 "after a snoop that squashes it" RECHECK_AT_WQ=false
check tracker_llc_write_delay_1 tracker 1 "after the LLC wrote it" LLC_WRITE_DELAY=1

exit $status
