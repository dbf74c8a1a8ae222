#!/usr/bin/env bash
# Project checks
#
# CHECKS_OUT names the folder of the logs (build/checks/logs by default) and
# CHECKS_PENDING the pending list (signoff/pending). With CHECKS_STUBS set to
# a folder, each check's log is read from that folder, under the name that its
# own log would have, instead of running the check: tests/run_checks_faults.sh
# judges stub verdicts this way.

set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

logs=${CHECKS_OUT:-build/checks/logs}
pending_file=${CHECKS_PENDING:-signoff/pending}
stubs=${CHECKS_STUBS:-}
rm -rf "$logs"
mkdir -p "$logs"
names=()
verdicts=()
details=()

# Note one verdict
verdict() {
  names+=("$1")
  verdicts+=("$2")
  details+=("$3")
}

# Run one check with its output in a log, and return its exit status
run_log() {
  local name=$1
  shift
  local log=$logs/${name//\//_}.log
  local began=$(date +%s)
  local status
  echo "run_checks: $name started"
  if [ -n "$stubs" ]; then
    if [ -r "$stubs/${name//\//_}.log" ]; then
      cp "$stubs/${name//\//_}.log" "$log"
      grep -qE '^PASS ' <(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
      status=$?
    else
      echo "no stub $stubs/${name//\//_}.log" > "$log"
      status=1
    fi
  else
    "$@" > "$log" 2>&1
    status=$?
  fi
  echo "run_checks: $name ended with exit status $status in $(( $(date +%s) - began )) s"
  grep -E '^(PASS|FAIL|INFO) ' "$log" | sed 's/^/    /'
  return $status
}

# Run one check and keep its last verdict line
run() {
  local name=$1
  run_log "$@"
  local status=$?
  local log=$logs/${name//\//_}.log
  local line=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
  local result=FAIL
  if [ $status -eq 0 ] && [ "${line%% *}" = PASS ]; then
    result=PASS
  fi
  [ -n "$line" ] || line="no verdict line, exit status $status"
  verdict "$name" $result "${line#* }"
}

# Run cell_mix on one level and keep one verdict for each item that it
# judges, so that a pending row holds open only the item that it names. An
# item without its verdict line is a failure.
run_items() {
  local name=$1
  local items=$2
  shift 2
  run_log "$name" "$@"
  local status=$?
  local log=$logs/${name//\//_}.log
  local any="^FAIL +(${items// /|}) "
  local item line
  for item in $items; do
    line=$(grep -E "^(PASS|FAIL) +$item " "$log" | tail -n 1)
    if [ -z "$line" ]; then
      line=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
      verdict "$name/$item" FAIL "no verdict line for $item, exit status $status${line:+: ${line#* }}"
    elif [ "${line%% *}" = FAIL ]; then
      verdict "$name/$item" FAIL "$(sed -E 's/^FAIL +//' <<< "$line")"
    elif [ $status -eq 0 ] || grep -qE "$any" "$log"; then
      # passed, and any failure of the script is another item's
      verdict "$name/$item" PASS "$(sed -E 's/^PASS +//' <<< "$line")"
    else
      verdict "$name/$item" FAIL "exit status $status with no failed item: $(sed -E 's/^PASS +//' <<< "$line")"
    fi
  done
}

run xcheck/rtl scripts/xcheck.sh rtl
run xcheck/final scripts/xcheck.sh final
run scan_shift/lpm_top scripts/scan_shift.sh lpm_top
for mode in func shift; do
  for corner in slow fast; do
    run flat_timing/$mode/$corner env MODE=$mode CORNER=$corner sta -no_init -no_splash -exit scripts/flat_timing.tcl
  done
done
for corner in slow fast; do
  run clock_report/$corner env MODE=func CORNER=$corner sta -no_init -no_splash -exit scripts/clock_report.tcl
done
for level in lpm_tile lpm_leaf; do
  run_items cell_mix/$level "hold_buffers slvt utilization" \
    env LEVEL=$level openroad -no_init -no_splash -exit scripts/cell_mix.tcl
done
run_items cell_mix/lpm_top "hold_buffers slvt channels" \
  env LEVEL=lpm_top openroad -no_init -no_splash -exit scripts/cell_mix.tcl
run idle_power scripts/idle_power.sh

# A failure is open only where signoff/pending lists the check under its full
# name, such as cell_mix/lpm_tile/utilization. A listed row under which
# nothing fails is a failure, as is a row of these checks that names none.
declare -A pending
if [ -r "$pending_file" ]; then
  while read -r key reason; do
    [ -n "$key" ] && [[ $key != *:* ]] && [[ $key != \#* ]] && pending[$key]=$reason
  done < "$pending_file"
else
  echo "run_checks: no pending list $pending_file, so every failure counts"
fi
declare -A failing
failed=0
open=0
echo
printf '%-30s %-6s %s\n' check result detail
for index in "${!names[@]}"; do
  name=${names[$index]}
  result=${verdicts[$index]}
  if [ "$result" = FAIL ] && [ -n "${pending[$name]+set}" ]; then
    result=OPEN
    failing[$name]=1
  fi
  case $result in
    FAIL) failed=$((failed + 1)) ;;
    OPEN) open=$((open + 1)) ;;
  esac
  printf '%-30s %-6s %s\n' "$name" "$result" "${details[$index]:0:110}"
done
for key in "${!pending[@]}"; do
  case $key in
    xcheck*|scan_shift*|flat_timing*|clock_report*|cell_mix*|idle_power*)
      if [ -z "${failing[$key]+set}" ]; then
        printf '%-30s %-6s %s\n' "$key" FAIL "listed in $pending_file, but no check of that name fails"
        failed=$((failed + 1))
      fi
      ;;
  esac
done
echo
if [ $failed -gt 0 ]; then
  echo "FAIL run_checks: $failed failed, $open open on the pending list"
  exit 1
fi
echo "PASS run_checks: ${#names[@]} checks, $open open on the pending list"
