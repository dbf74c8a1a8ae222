#!/bin/bash
# Hand-off files of one level
#
# Usage: collect.sh BUILD LEVEL OUTPUT

set -euo pipefail

build=$1
level=$2
output=$3

# Every input comes from a finished build and sign-off, and none is rebuilt here
inputs="$build/$level/6_final.odb $build/$level/6_final.gds"
for process in SS TT FF; do
  inputs="$inputs $build/signoff/$level/parasitics/$process.spef"
done
case $level in
  lpm_top) partitions="lpm_tile lpm_leaf" ;;
  *) partitions=$level ;;
esac
for partition in $partitions; do
  inputs="$inputs $build/$partition/abstract/$partition.lef"
  for corner in slow typical fast; do
    inputs="$inputs $build/$partition/abstract/${partition}_$corner.lib"
  done
done
missing=0
for file in $inputs; do
  if [ ! -s "$file" ]; then
    echo "handoff: missing $file" >&2
    missing=$((missing + 1))
  fi
done
for process in SS TT FF; do
  spef=$build/signoff/$level/parasitics/$process.spef
  if [ -s "$spef" ] && [ "$build/$level/6_final.odb" -nt "$spef" ]; then
    echo "handoff: $spef is older than $build/$level/6_final.odb" >&2
    missing=$((missing + 1))
  fi
done
if [ $missing -gt 0 ]; then
  echo "handoff: $level has $missing missing or stale inputs; run make signoff first" >&2
  exit 1
fi

# start the level's folder afresh
rm -rf "$output"
mkdir -p "$output"

# layout
cp "$build/$level/6_final.gds" "$output/$level.gds"

# abstract and timing views of a partition
if [ "$level" != lpm_top ]; then
  cp "$build/$level/abstract/$level.lef" "$output/$level.lef"
  for corner in slow typical fast; do
    cp "$build/$level/abstract/${level}_$corner.lib" "$output/${level}_$corner.lib"
  done
fi

# The sign-off's extraction, one file per corner. ASAP7 has one set of
# extraction rules, so the three files hold the same values.
for corner in slow typical fast; do
  case $corner in
    slow) process=SS ;;
    typical) process=TT ;;
    fast) process=FF ;;
  esac
  cp "$build/signoff/$level/parasitics/$process.spef" "$output/${level}_$corner.spef"
done

echo "handoff: $level layout, views and parasitics in $output"
