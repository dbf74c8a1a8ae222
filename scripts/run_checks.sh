#!/usr/bin/env bash
# Project checks

set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

logs=build/checks/logs
rm -rf "$logs"
mkdir -p "$logs"
names=()
verdicts=()
details=()

# Run one check with its output in a log, and keep its last verdict line
run() {
  local name=$1
  shift
  local log=$logs/${name//\//_}.log
  local began=$(date +%s)
  echo "run_checks: $name started"
  "$@" > "$log" 2>&1
  local status=$?
  local line=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
  local verdict=FAIL
  if [ $status -eq 0 ] && [ "${line%% *}" = PASS ]; then
    verdict=PASS
  fi
  [ -n "$line" ] || line="no verdict line, exit status $status"
  names+=("$name")
  verdicts+=("$verdict")
  details+=("${line#* }")
  echo "run_checks: $name $verdict in $(( $(date +%s) - began )) s"
  grep -E '^(PASS|FAIL|INFO) ' "$log" | sed 's/^/    /'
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
for level in lpm_tile lpm_leaf lpm_top; do
  run cell_mix/$level env LEVEL=$level openroad -no_init -no_splash -exit scripts/cell_mix.tcl
done
run idle_power scripts/idle_power.sh

# A failure listed in signoff/pending under the check's name, or under its
# full name, is open. A listed row under which nothing fails is stale.
declare -A pending
if [ -r signoff/pending ]; then
  while read -r key reason; do
    [ -n "$key" ] && [[ $key != *:* ]] && [[ $key != \#* ]] && pending[$key]=$reason
  done < signoff/pending
fi
declare -A failing
failed=0
open=0
echo
printf '%-26s %-6s %s\n' check result detail
for index in "${!names[@]}"; do
  name=${names[$index]}
  verdict=${verdicts[$index]}
  if [ "$verdict" = FAIL ]; then
    for key in "$name" "${name%%/*}"; do
      if [ -n "${pending[$key]+set}" ]; then
        verdict=OPEN
        failing[$key]=1
      fi
    done
  fi
  case $verdict in
    FAIL) failed=$((failed + 1)) ;;
    OPEN) open=$((open + 1)) ;;
  esac
  printf '%-26s %-6s %s\n' "$name" "$verdict" "${details[$index]:0:110}"
done
for key in "${!pending[@]}"; do
  case $key in
    xcheck*|scan_shift*|flat_timing*|clock_report*|cell_mix*|idle_power*)
      if [ -z "${failing[$key]+set}" ]; then
        printf '%-26s %-6s %s\n' "$key" FAIL "listed in signoff/pending, but nothing under it fails"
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
