#!/usr/bin/env bash
# Continuous integration
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/ci
rm -rf "$out"
mkdir -p "$out/logs"
start=$(date +%s)
passed=0
failed=0

# Run one step with its output in a log. Print its verdict lines, and the log's tail on a failure.
step() {
  local name=$1
  shift
  local began=$(date +%s)
  local log=$out/logs/$name.log
  echo "ci: $name started"
  if "$@" >"$log" 2>&1; then
    grep -E '^(PASS|FAIL|OPEN|INFO|ERROR|N/A) |^SIGNOFF ' "$log" | sed "s/^/    $name: /"
    echo "ci: $name passed in $(( $(date +%s) - began )) s"
    return 0
  fi
  echo "ci: $name FAILED in $(( $(date +%s) - began )) s, last lines of $out/logs/$name.log:"
  tail -n 30 "$out/logs/$name.log" | sed 's/^/    /'
  return 1
}

# Count a step's result once it has ended.
tally() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Copy the kit's Liberty once, ahead of the parallel builds, since each of
# them would otherwise empty and refill the same folder at the same time.
step kit make build/kit/stamp
tally $?

# Build the tile to global placement and synthesize the leaf and the top, beside the bench.
step flow_tile make ci-tile-gpl THREADS=4 &
flow_tile=$!
step synth_leaf make leaf-synth THREADS=2 &
synth_leaf=$!
step synth_top make top-synth THREADS=2 &
synth_top=$!

step model_selftest python3 model/selftest.py
tally $?

step run_checks_faults bash tests/run_checks_faults.sh
tally $?

# The bench, its coverage and its mutants
bench_checks=lock,design,bench,coverage,mutants
step signoff_bench signoff run signoff/lpm_top.toml --only "$bench_checks" --out "$out/bench"
tally $?

wait $flow_tile
flow_tile_status=$?
tally $flow_tile_status
wait $synth_leaf
synth_leaf_status=$?
tally $synth_leaf_status
wait $synth_top
synth_top_status=$?
tally $synth_top_status

# Hold each level's constraints to its limits before routing.
if [ $flow_tile_status -eq 0 ]; then
  step early_tile signoff run signoff/lpm_tile.toml --early build/lpm_tile/4_1_gpl.odb --out "$out/early_tile" &
  early_tile=$!
  step floorplan_tile env LEVEL=lpm_tile ODB=build/lpm_tile/4_1_gpl.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
  tally $?
  wait $early_tile
  tally $?
else
  echo "ci: early_tile and floorplan_tile not run, because the tile did not reach global placement"
  failed=$((failed + 2))
fi

if [ $synth_leaf_status -eq 0 ]; then
  step early_leaf signoff run signoff/lpm_leaf.toml --early build/lpm_leaf/1_synth.v --out "$out/early_leaf"
  tally $?
else
  echo "ci: early_leaf not run, because the leaf was not synthesized"
  failed=$((failed + 1))
fi

if [ $synth_top_status -eq 0 ]; then
  step early_top signoff run signoff/lpm_top.toml --early build/lpm_top/1_synth.v --out "$out/early_top"
  tally $?
else
  echo "ci: early_top not run, because the top was not synthesized"
  failed=$((failed + 1))
fi

echo "ci: finished in $(( $(date +%s) - start )) s"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
