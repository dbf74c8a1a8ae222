#!/usr/bin/env bash
# Hand-off checks

set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

export HANDOFF=${HANDOFF:-build/handoff}
export SIGNOFF=${SIGNOFF:-build/signoff}
export WORK=${WORK:-build/checks/handoff}
levels=${LEVELS:-lpm_tile lpm_leaf lpm_top}
checks=${CHECKS:-link pins timing}
modes=${MODES:-func shift}
corners=${CORNERS:-slow typical fast}
python=${PYTHON_EXE:-python3}
logs=$WORK/logs
rm -rf "$logs"
mkdir -p "$logs"
total=0
failed=0

# Run one check with its output in a log. It passes only with exit status 0,
# at least one PASS line, no FAIL line and no warning or error from a tool,
# so that a link or read warning fails it too.
run() {
  local name=$1
  shift
  local log=$logs/${name// /_}.log
  local began=$SECONDS
  echo "handoff_check: $name started"
  "$@" > "$log" 2>&1
  local status=$?
  local passes=$(grep -c '^PASS ' "$log")
  local fails=$(grep -c '^FAIL ' "$log")
  local warnings=$(grep -cE '^(\[WARNING|\[ERROR|Warning|Error|Traceback)' "$log")
  grep -E '^(PASS|FAIL) ' "$log" | sed 's/^/    /'
  grep -E '^(\[WARNING|\[ERROR|Warning|Error)' "$log" | head -n 5 | sed 's/^/    /'
  total=$((total + 1))
  if [ $status -eq 0 ] && [ "$passes" -gt 0 ] && [ "$fails" -eq 0 ] && [ "$warnings" -eq 0 ]; then
    echo "PASS handoff_check $name in $((SECONDS - began)) s"
  else
    failed=$((failed + 1))
    echo "FAIL handoff_check $name: exit status $status, $fails failed items, $warnings tool warnings or errors, log $log"
  fi
}

# Link a netlist. The tools report a missing cell or pin only as a warning,
# which run() counts, so this PASS line says no more than that the tool
# ended without an error.
link() {
  "$@" && echo "PASS linked with no tool error"
}

# The Liberty check lists the LEF pins that the layout check compares
pins() {
  local level=$1
  rm -f "$WORK/$level.lef_pins.tsv"
  LEVEL=$level openroad -no_init -no_splash -exit scripts/handoff_pins.tcl
  local status=$?
  LEVEL=$level "$python" scripts/handoff_pins.py || status=1
  return $status
}

for tool in sta openroad "$python"; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL handoff_check: $tool not found"
    exit 1
  fi
done
if ! "$python" -c "import klayout.db" 2> /dev/null; then
  echo "FAIL handoff_check: $python has no klayout module"
  exit 1
fi

for level in $levels; do
  if [ ! -d "$HANDOFF/$level" ]; then
    echo "FAIL handoff_check: no $HANDOFF/$level, run make handoff first"
    exit 1
  fi
done

# netlists against the views
if [[ " $checks " == *" link "* ]]; then
  for level in $levels; do
    run "link $level timing sta" link env LEVEL=$level sta -no_init -no_splash -exit scripts/handoff_link.tcl
    run "link $level timing openroad" link env LEVEL=$level openroad -no_init -no_splash -exit scripts/handoff_link.tcl
    run "link $level lvs openroad" link env LEVEL=$level NETLIST=lvs openroad -no_init -no_splash -exit scripts/handoff_link.tcl
  done
fi

# pins in the LEF, the Liberty and the layout
if [[ " $checks " == *" pins "* ]]; then
  for level in $levels; do
    run "pins $level" pins $level
  done
fi

# constraints against the sign-off's slack
if [[ " $checks " == *" timing "* ]]; then
  for level in $levels; do
    for mode in $modes; do
      for corner in $corners; do
        run "timing $level $mode $corner" env LEVEL=$level MODE=$mode CORNER=$corner \
          sta -no_init -no_splash -exit scripts/handoff_timing.tcl
      done
    done
  done
fi

if [ $failed -gt 0 ]; then
  echo "FAIL handoff_check: $failed of $total checks failed"
  exit 1
fi
echo "PASS handoff_check: $total checks"
