#!/usr/bin/env bash
# The project checks' driver on stub verdicts
#
# Runs scripts/run_checks.sh with every check's log replaced by a stub
# (CHECKS_STUBS) and a pending list of its own, and compares the driver's
# exit status and table with what each case must give. The stubs' item lines
# have the form that scripts/cell_mix.tcl prints.

set -uo pipefail
cd "$(dirname "$0")/.."
work=${TMPDIR:-/tmp}/run_checks_faults.$$
trap 'rm -rf "$work"' EXIT
failed=0
cases=0

# Stub logs equal to a clean run: every check passes, and the partitions
# miss utilization alone
baseline() {
  local stubs=$1
  rm -rf "$stubs"
  mkdir -p "$stubs"
  local name
  for name in xcheck_rtl xcheck_final scan_shift_lpm_top idle_power \
    flat_timing_func_slow flat_timing_func_fast flat_timing_shift_slow flat_timing_shift_fast \
    clock_report_slow clock_report_fast; do
    echo "PASS ${name} (stub)" > "$stubs/$name.log"
  done
  local level
  for level in lpm_tile lpm_leaf; do
    cat > "$stubs/cell_mix_$level.log" <<STUB
PASS hold_buffers   5.50% of cell area (stub)
PASS slvt           1.10% (stub)
FAIL utilization    16.6% (stub)
FAIL cell_mix $level: utilization
STUB
  done
  cat > "$stubs/cell_mix_lpm_top.log" <<STUB
PASS hold_buffers   0.60% of cell area (stub)
PASS slvt           4.40% (stub)
PASS channels       widest 10.26 um (stub)
PASS cell_mix lpm_top
STUB
}

# Mark items of a level's stub log as failed
fail_items() {
  local log=$1
  shift
  local item
  for item in "$@"; do
    sed -i -E "s/^PASS ($item) /FAIL \\1 /" "$log"
  done
  local failing=$(grep -E '^FAIL +[a-z_]+ ' "$log" | grep -v '^FAIL cell_mix' | awk '{print $2}' | paste -sd, | sed 's/,/, /g')
  sed -i -E '/^(PASS|FAIL) cell_mix /d' "$log"
  if [ -n "$failing" ]; then
    echo "FAIL cell_mix $(basename "$log" .log | sed 's/^cell_mix_//'): $failing" >> "$log"
  else
    echo "PASS cell_mix $(basename "$log" .log | sed 's/^cell_mix_//')" >> "$log"
  fi
}

# expect NAME STATUS PATTERN...: run the driver on $work/stubs and
# $work/pending, and compare its exit status and table
expect() {
  local name=$1
  local want=$2
  shift 2
  cases=$((cases + 1))
  local out=$work/$name.out
  CHECKS_STUBS=$work/stubs CHECKS_PENDING=$work/pending CHECKS_OUT=$work/logs \
    bash scripts/run_checks.sh > "$out" 2>&1
  local status=$?
  local bad=""
  [ $status -eq "$want" ] || bad="exit status $status, expected $want"
  local pattern
  for pattern in "$@"; do
    grep -qE "$pattern" "$out" || bad="${bad:+$bad; }no line matching '$pattern'"
  done
  if [ -n "$bad" ]; then
    echo "FAIL case $name: $bad"
    sed 's/^/    /' "$out" | tail -n 25
    failed=$((failed + 1))
  else
    echo "PASS case $name: $(tail -n 1 "$out")"
  fi
}

pending_rows() {
  printf '%s\n' "$@" > "$work/pending"
}

mkdir -p "$work"
both_rows=("cell_mix/lpm_tile/utilization 16.6% (stub)" "cell_mix/lpm_leaf/utilization 11.5% (stub)")

# A clean run with both utilization misses listed passes, with two open.
baseline "$work/stubs"
pending_rows "${both_rows[@]}"
expect listed_utilization 0 '^cell_mix/lpm_tile/utilization +OPEN' '^PASS run_checks: 19 checks, 2 open'

# A hold-buffer miss at a partition fails beside its listed utilization miss.
baseline "$work/stubs"
fail_items "$work/stubs/cell_mix_lpm_tile.log" hold_buffers
pending_rows "${both_rows[@]}"
expect tile_hold_buffers 1 '^cell_mix/lpm_tile/hold_buffers +FAIL' '^cell_mix/lpm_tile/utilization +OPEN' \
  '^FAIL run_checks: 1 failed, 2 open'

# SLVT and channel misses at the top fail, whatever the partitions list.
baseline "$work/stubs"
fail_items "$work/stubs/cell_mix_lpm_top.log" slvt channels
fail_items "$work/stubs/cell_mix_lpm_tile.log" hold_buffers
pending_rows "${both_rows[@]}"
expect top_slvt_channels 1 '^cell_mix/lpm_top/slvt +FAIL' '^cell_mix/lpm_top/channels +FAIL' \
  '^cell_mix/lpm_tile/hold_buffers +FAIL' '^FAIL run_checks: 3 failed, 2 open'

# A row under the script's name alone covers nothing, and is itself stale.
baseline "$work/stubs"
fail_items "$work/stubs/cell_mix_lpm_tile.log" hold_buffers
pending_rows "cell_mix utilization of the partitions (stub)"
expect row_by_script 1 '^cell_mix/lpm_tile/utilization +FAIL' '^cell_mix/lpm_tile/hold_buffers +FAIL' \
  '^cell_mix +FAIL +listed in' '^FAIL run_checks: 4 failed, 0 open'

# A listed miss that no longer fails is stale.
baseline "$work/stubs"
sed -i -E 's/^FAIL (utilization) /PASS \1 /; /^FAIL cell_mix/d' "$work/stubs/cell_mix_lpm_leaf.log"
echo "PASS cell_mix lpm_leaf" >> "$work/stubs/cell_mix_lpm_leaf.log"
pending_rows "${both_rows[@]}"
expect stale_row 1 '^cell_mix/lpm_leaf/utilization +FAIL +listed in' '^FAIL run_checks: 1 failed, 1 open'

# A cell_mix run that stops before its items fails on each of them, listed or not.
baseline "$work/stubs"
printf 'cell_mix: no database build/lpm_tile/6_final.odb\nFAIL cell_mix lpm_tile: no database\n' \
  > "$work/stubs/cell_mix_lpm_tile.log"
pending_rows "${both_rows[@]}"
expect no_items 1 '^cell_mix/lpm_tile/hold_buffers +FAIL +no verdict line' \
  '^cell_mix/lpm_tile/utilization +OPEN' '^FAIL run_checks: 2 failed, 2 open'

# A missing stub is a failure.
baseline "$work/stubs"
rm "$work/stubs/idle_power.log"
pending_rows "${both_rows[@]}"
expect missing_log 1 '^idle_power +FAIL' '^FAIL run_checks: 1 failed, 2 open'

if [ $failed -gt 0 ]; then
  echo "FAIL run_checks_faults: $failed of $cases cases"
  exit 1
fi
echo "PASS run_checks_faults: $cases cases"
