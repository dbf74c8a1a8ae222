#!/usr/bin/env bash
# Four-state check after reset

set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

view=${1:-rtl}
out=build/checks/xcheck_$view

fail() {
  echo "xcheck: $*"
  echo "FAIL xcheck $view: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
rm -rf "$out"
mkdir -p "$out"

# Netlists come from each level's build folder, unless named in the environment.
case $view in
  rtl)
    sources=$(python3 flow/lib/design_files.py designs/lpm_top.json files) || fail "cannot read designs/lpm_top.json"
    ;;
  synth)
    sources="${TOP_NETLIST:-build/lpm_top/1_synth.v} ${TILE_NETLIST:-build/lpm_tile/1_synth.v} ${LEAF_NETLIST:-build/lpm_leaf/1_synth.v}"
    ;;
  final)
    sources="${TOP_NETLIST:-build/signoff/lpm_top/layout/final.v} ${TILE_NETLIST:-build/signoff/lpm_tile/layout/final.v}"
    sources="$sources ${LEAF_NETLIST:-build/signoff/lpm_leaf/layout/final.v}"
    ;;
  *)
    fail "unknown view '$view', expected rtl, synth or final"
    ;;
esac
for file in $sources; do
  [ -s "$file" ] || fail "missing $file"
done
echo "xcheck: $view view from $(echo $sources | wc -w) files"

# models of the kit's cells and memories
models=$out/models
scripts/sim_models.sh "$models" || fail "cannot build the simulation models"

# List every memory with its depth. RTL names follow the wrappers, netlists
# name the macros themselves, with the level's instance path in front.
memories=$out/memories.txt
: > "$memories"
if [ "$view" = rtl ]; then
  for bank in 0 1; do
    printf "dut.u_root_stage.u_root_b$bank.u_ram\t2048\n" >> "$memories"
  done
  for macro in 0 1 2 3; do
    printf "dut.u_result_stage.u_result_m$macro.u_ram\t256\n" >> "$memories"
  done
  for tile in 0 1 2 3; do
    for bank in 0 1; do
      for column in 0 1 2 3; do
        printf "dut.u_tile$tile.u_mem_b${bank}_c$column.u_ram\t256\n" >> "$memories"
      done
    done
  done
  for column in 0 1 2 3 4 5 6 7; do
    printf "dut.u_leaf.u_mem_c$column.u_ram\t256\n" >> "$memories"
  done
else
  set -- $sources
  list_macros() {
    grep -oE '^\s*fakeram\w+\s+\S+' "$1" | awk -v prefix="$2" '
      { depth = ($1 ~ /2048x/) ? 2048 : 256
        name = $2
        if (substr(name, 1, 1) == "\\") name = name " "
        print prefix name "\t" depth }'
  }
  list_macros "$1" "dut." >> "$memories"
  for tile in 0 1 2 3; do
    list_macros "$2" "dut.u_tile$tile." >> "$memories"
  done
  list_macros "$3" "dut.u_leaf." >> "$memories"
fi
count=$(wc -l < "$memories")
echo "xcheck: $count memories"
[ "$count" -eq 46 ] || fail "found $count memories, expected 46"

# Write the table clear that the testbench includes
awk -F '\t' '{ print "    for (int i = 0; i < " $2 "; i++) " $1 ".mem[i] = '"'"'0;" }' \
  "$memories" > "$out/xcheck_clear.svh"

# Compile and run
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb -I "$out" \
  $sources tests/xcheck_tb.sv "$models"/*.v > "$out/compile.log" 2>&1
status=$?
grep -v -i "warning\|timescale\|inherit\|constant selects" "$out/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog failed, see $out/compile.log"
echo "xcheck: compiled, running"

timeout 1200 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
grep -v "^warning: ce_in" "$out/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
verdict=$(grep -E '^(PASS|FAIL) xcheck' "$out/run.log" | tail -n 1)
case $verdict in
  "PASS xcheck"*) echo "PASS xcheck $view: ${verdict#PASS xcheck: }" ;;
  "FAIL xcheck"*) echo "FAIL xcheck $view: ${verdict#FAIL xcheck: }"; exit 1 ;;
  *) fail "the run printed no verdict" ;;
esac
