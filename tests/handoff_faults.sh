#!/usr/bin/env bash
# Hand-off checks on broken views

set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

handoff=${HANDOFF:-build/handoff}

# Every broken constraint is in the functional mode at the slow corner
export MODES=func CORNERS=slow
scratch=build/checks/handoff_faults
rm -rf "$scratch"
mkdir -p "$scratch"
failed=0

for level in lpm_tile lpm_leaf lpm_top; do
  if [ ! -d "$handoff/$level" ]; then
    echo "FAIL handoff_faults: no $handoff/$level, run make handoff first"
    exit 1
  fi
done

# Make a hand-off folder of links to the real views, in which a broken copy
# can replace one file
make_folder() {
  local folder=$scratch/$1
  for level in lpm_tile lpm_leaf lpm_top; do
    mkdir -p "$folder/$level"
    for file in "$handoff/$level"/*; do
      ln -s "$(realpath "$file")" "$folder/$level/"
    done
  done
}

# break FAULT LEVEL FILE SCRIPT: replace one file by a copy edited by the script
break_file() {
  local target=$scratch/$1/$2/$3
  local source
  source=$(realpath "$target")
  rm "$target"
  "${@:4}" < "$source" > "$target"
  if cmp -s "$source" "$target"; then
    echo "FAIL handoff_faults $1: the edit left $3 unchanged"
    failed=$((failed + 1))
  fi
}

# expect FOLDER OUTCOME LEVELS CHECKS [PATTERN]: run the hand-off check on a
# folder. A failure counts only with a line that matches the pattern, so that
# the check is seen to fail for the broken view and not for another reason.
expect() {
  local name=$1
  local outcome=$2
  local pattern=${5:-}
  local output
  output=$(HANDOFF=$scratch/$name WORK=$scratch/work/${name}_${4// /_}_$3 LEVELS=$3 CHECKS=$4 scripts/handoff_check.sh)
  local status=$?
  local lines
  lines=$(echo "$output" | grep -E '^ *(PASS|FAIL|\[WARNING|\[ERROR|Warning|Error)' | grep -v '^PASS handoff_check:')
  echo "$lines" | sed "s/^/    /"
  if [ "$outcome" = fail ] && [ $status -ne 0 ] && echo "$lines" | grep -qE -- "$pattern"; then
    echo "PASS handoff_faults $name: the $4 check of $3 failed as it should"
  elif [ "$outcome" = pass ] && [ $status -eq 0 ]; then
    echo "PASS handoff_faults $name: the $4 check of $3 passed on intact views"
  else
    echo "FAIL handoff_faults $name: the $4 check of $3 exited with $status, expected to $outcome${pattern:+ with '$pattern'}"
    failed=$((failed + 1))
  fi
}

# the same checks pass on links to intact views
echo "handoff_faults: intact views"
make_folder intact
expect intact pass lpm_tile "pins timing"
expect intact pass lpm_leaf timing
expect intact pass lpm_top link

# a LEF pin renamed
echo "handoff_faults: renamed LEF pin"
make_folder renamed_lef_pin
break_file renamed_lef_pin lpm_tile lpm_tile.lef sed -e 's/^  PIN in_valid$/  PIN in_valid_renamed/' \
  -e 's/^  END in_valid$/  END in_valid_renamed/'
expect renamed_lef_pin fail lpm_tile pins 'layout: .*in_valid_renamed has no labelled pin in the layout'
expect renamed_lef_pin fail lpm_top link 'lpm_tile pin in_valid_renamed missing from'

# a LEF pin moved by 0.144 um, the partitions' pin pitch
echo "handoff_faults: moved LEF pin"
make_folder moved_lef_pin
break_file moved_lef_pin lpm_tile lpm_tile.lef awk '
  /^  PIN in_data\[0\]$/ { found = 1 }
  found && /^ *RECT / { $2 += 0.144; $4 += 0.144; found = 0 }
  { print }'
expect moved_lef_pin fail lpm_tile pins 'layout: .*in_data\[0\] is at'

# a Liberty pin removed
echo "handoff_faults: missing Liberty pin"
make_folder missing_liberty_pin
break_file missing_liberty_pin lpm_tile lpm_tile_slow.lib awk '
  /^    pin\("scan_in"\) \{$/ { skip = 1 }
  !skip { print }
  skip && /^    }$/ { skip = 0 }'
expect missing_liberty_pin fail lpm_tile pins 'slow Liberty: .*scan_in is missing'
expect missing_liberty_pin fail lpm_top link 'instance u_tile0 port scan_in not found'

# The output budgets 100 ps longer. The tile's worst output path has less
# than 100 ps of setup slack more than its worst path of any kind, so the
# worst slack moves, wherever that path ends.
echo "handoff_faults: changed output delay"
make_folder changed_output_delay
break_file changed_output_delay lpm_tile lpm_tile_func_slow.sdc \
  sed -E 's/^set_output_delay 780\.000000 (.* -max .*)$/set_output_delay 880.000000 \1/'
expect changed_output_delay fail lpm_tile timing 'FAIL handoff_timing lpm_tile func slow: setup slack'

# the setup uncertainty 2 ps larger, which moves every setup slack
echo "handoff_faults: changed setup uncertainty"
make_folder changed_uncertainty
break_file changed_uncertainty lpm_leaf lpm_leaf_func_slow.sdc \
  sed -e 's/^set_clock_uncertainty -setup 30\.000000 clk$/set_clock_uncertainty -setup 32.000000 clk/'
expect changed_uncertainty fail lpm_leaf timing 'FAIL handoff_timing lpm_leaf func slow: setup slack'

if [ $failed -gt 0 ]; then
  echo "FAIL handoff_faults: $failed cases went wrong"
  exit 1
fi
echo "PASS handoff_faults: every check failed on its broken view and passed on intact views"
