#!/usr/bin/env bash
# Simulation models of the kit's cells and memories

set -euo pipefail

out=$1
verilog=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
mkdir -p "$out"

# Drop the specify blocks, which Icarus cannot parse, and drive the delayed
# inputs that the timing checks would otherwise drive.
strip_timing='
  /^[ \t]*specify/ { skip = 1 }
  !skip { print }
  /^[ \t]*endspecify/ { skip = 0 }
  /^[ \t]*wire delayed_/ {
    line = $0
    sub(/^[ \t]*wire /, "", line)
    sub(/;.*/, "", line)
    count = split(line, names, /[ ,]+/)
    for (i = 1; i <= count; i++) if (names[i] != "" && names[i] !~ /__/) print "\tassign " names[i] " = " substr(names[i], 9) ";"
  }'

# The kit has RVT models only, so the LVT and SLVT ones are renamed copies.
for file in "$verilog"/stdcell/asap7sc7p5t_*_RVT_*.v "$verilog"/stdcell/empty.v; do
  [ -s "$file" ] || { echo "sim_models: missing $file" >&2; exit 1; }
  name=$(basename "$file" .v)
  awk "$strip_timing" "$file" > "$out/$name.v"
  for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$out/$name.v" > "$out/${name/RVT/${vt}VT}_$vt.v"
  done
done

# The kit's memory models OR a write into the old word, so a word that starts
# unknown never becomes known and a rewritten word keeps the old ones. Make
# every write replace the word, as an SRAM does.
for macro in fakeram_256x128 fakeram7_256x256 fakeram7_2048x39; do
  [ -s "$verilog/$macro.v" ] || { echo "sim_models: missing $verilog/$macro.v" >&2; exit 1; }
  awk "$strip_timing" "$verilog/$macro.v" |
    sed -E 's/mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);/mem[addr_in] <= wd_in;/' > "$out/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/$macro.v" || { echo "sim_models: no write found to correct in $macro" >&2; exit 1; }
done
echo "sim_models: $(ls "$out" | wc -l) model files in $out"
