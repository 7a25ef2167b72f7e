#!/bin/bash
# make clock-report without a SPEF, with a SPEF that lacks one core_clk leaf
# net, and with limits below the figures: clock_final_report.sh [ODB SPEF]
set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/brg/eco/6_final.odb}
spef=${2:-build/flow/results/asap7/brg/eco/6_final.spef}
folder=build/owncheck/clock_final_report
mkdir -p "$folder"
for path in "$odb" "$spef"; do
  [ -f "$path" ] || { echo "NEGATIVE FAIL: no file $path"; exit 1; }
done

# The leaf net's section goes, and its name stays in the name map.
index=$(grep -m1 -E '^\*[0-9]+ clknet_leaf_[0-9]+_core_clock$' "$spef" | cut -d' ' -f1)
[ -n "$index" ] || { echo "NEGATIVE FAIL: no core_clk leaf net in $spef"; exit 1; }
name=$(grep -m1 -F "$index " "$spef" | cut -d' ' -f2)
awk -v start="*D_NET $index " 'index($0, start) == 1 { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
  "$spef" > "$folder/leaf_removed.spef"
lines=$(( $(wc -l < "$spef") - $(wc -l < "$folder/leaf_removed.spef") ))
[ $lines -gt 0 ] || { echo "NEGATIVE FAIL: no section of $name removed"; exit 1; }
echo "removed the $lines lines of $name ($index) from the SPEF"

run() {
  local case=$1 corner=$2 expected=$3
  shift 3
  env "$@" BRG_ROOT="$(pwd)" BRG_ODB="$odb" BRG_CORNER=$corner FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" \
    openroad -exit -no_init -no_splash -threads 4 scripts/clock_final_report.tcl > "$folder/$case.log" 2>&1
  local status=$?
  echo "- $case"
  grep -E "^(CLOCK_REPORT|  [a-z_]+_clk .* over )" "$folder/$case.log"
  if [ $status -eq 0 ] || ! grep -q -- "$expected" "$folder/$case.log"; then
    echo "NEGATIVE FAIL: clock_final_report.tcl did not fail on $case (status $status)"
    failed=1
  fi
}

# every case must be refused with its own line
failed=0
run no_spef SS "^CLOCK_REPORT FAIL (SS): no file" BRG_SPEF="$folder/missing.spef"
run leaf_removed SS "^CLOCK_REPORT FAIL (SS): 1 of [0-9]* clock nets have no parasitics" \
  BRG_SPEF="$folder/leaf_removed.spef"
run tight_limits TT "^CLOCK_REPORT FAIL (TT): figures over their limits: 9" BRG_SPEF="$spef" \
  BRG_CLOCK_INSERTION_LIMIT=50 BRG_CLOCK_SKEW_LIMIT=1 BRG_CLOCK_SLEW_LIMIT=5
[ $failed -eq 0 ] || exit 1
echo "NEGATIVE PASS: clock_final_report.tcl failed on all three inputs"
