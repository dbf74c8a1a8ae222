#!/bin/bash
# Stage runner with log and run time

set -euo pipefail

level=$1
stage=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
echo "== $level $stage: started $(date +%H:%M:%S), log $log"
start=$SECONDS

# show the flow's own progress lines while the tool runs
if ! "$@" 2>&1 | tee "$log" | { grep --line-buffered -E '^(synth|floorplan|scan|pdn|place|check|abstract|image|report|handoff):|^\[ERROR' || true; }; then
  tail -n 20 "$log"
  echo "== $level $stage: FAILED after $((SECONDS - start)) s"
  exit 1
fi
echo "== $level $stage: done in $((SECONDS - start)) s"
