#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

level=${1:-lpm_top}
out=build/checks/scan_shift_$level

fail() {
  echo "scan_shift: $*"
  echo "FAIL scan_shift $level: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
rm -rf "$out"
mkdir -p "$out"

# Final netlists come from each level's sign-off run, unless named in the environment.
top=${TOP_NETLIST:-build/signoff/lpm_top/layout/final.v}
tile=${TILE_NETLIST:-build/signoff/lpm_tile/layout/final.v}
leaf=${LEAF_NETLIST:-build/signoff/lpm_leaf/layout/final.v}
case $level in
  lpm_top) netlists="$top $tile $leaf"; defines="-DSCAN_TOP" ;;
  lpm_tile) netlists=$tile; defines="-DSCAN_LEVEL=lpm_tile" ;;
  lpm_leaf) netlists=$leaf; defines="-DSCAN_LEVEL=lpm_leaf" ;;
  *) fail "unknown level '$level', expected lpm_top, lpm_tile or lpm_leaf" ;;
esac
for file in $netlists; do
  [ -s "$file" ] || fail "missing $file"
done

# A chain holds every scan flop of its own level, so count them per netlist.
count_flops() {
  grep -cE '^\s*SDF\w+_ASAP7_75t_\w+\s' "$1"
}
case $level in
  lpm_top)
    top_flops=$(count_flops "$top")
    tile_flops=$(count_flops "$tile")
    leaf_flops=$(count_flops "$leaf")
    lengths="+length0=$top_flops +length1=$tile_flops +length2=$tile_flops +length3=$tile_flops"
    lengths="$lengths +length4=$tile_flops +length5=$leaf_flops"
    ;;
  *)
    lengths="+length0=$(count_flops "$netlists")"
    ;;
esac
echo "scan_shift: $level, scan flops per chain: ${lengths//+length/}"
for length in ${lengths//+length?=/}; do
  [ "$length" -gt 0 ] || fail "a netlist holds no scan flop"
done

scripts/sim_models.sh "$out/models" || fail "cannot build the simulation models"

# compile and shift
iverilog -g2012 $defines -o "$out/scan_shift.vvp" -s scan_shift_tb $netlists tests/scan_shift_tb.sv \
  "$out"/models/*.v > "$out/compile.log" 2>&1
status=$?
grep -v -i "warning\|timescale\|inherit\|constant selects" "$out/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog failed, see $out/compile.log"
echo "scan_shift: compiled, shifting"

timeout 1800 vvp -n "$out/scan_shift.vvp" $lengths > "$out/run.log" 2>&1
status=$?
grep -v "^warning: ce_in" "$out/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
verdict=$(grep -E '^(PASS|FAIL) scan_shift' "$out/run.log" | tail -n 1)
case $verdict in
  "PASS scan_shift"*) echo "PASS scan_shift $level: ${verdict#PASS scan_shift: }" ;;
  "FAIL scan_shift"*) echo "FAIL scan_shift $level: ${verdict#FAIL scan_shift: }"; exit 1 ;;
  *) fail "the run printed no verdict" ;;
esac
