#!/bin/bash
# The ECO's clock check without a SPEF, with a SPEF that lacks one core_clk
# leaf net, with a limit that is not a number, and with a limit under the
# figure: eco_clock_check.sh [ODB SPEF]
set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/brg/eco/6_final.odb}
spef=${2:-build/flow/results/asap7/brg/eco/6_final.spef}
folder=build/owncheck/eco_clock_check
mkdir -p "$folder"
for path in "$odb" "$spef"; do
  [ -f "$path" ] || { echo "NEGATIVE FAIL: no file $path"; exit 1; }
done

# leaf net's section removed, its name kept in the name map
index=$(grep -m1 -E '^\*[0-9]+ clknet_leaf_[0-9]+_core_clock$' "$spef" | cut -d' ' -f1)
[ -n "$index" ] || { echo "NEGATIVE FAIL: no core_clk leaf net in $spef"; exit 1; }
awk -v start="*D_NET $index " 'index($0, start) == 1 { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
  "$spef" > "$folder/leaf_removed.spef"
cmp -s "$spef" "$folder/leaf_removed.spef" && { echo "NEGATIVE FAIL: no section of $index removed"; exit 1; }

run() {
  local case=$1 expected_status=$2 expected=$3 case_spef=$4 limit=$5
  scripts/eco_clock_check.sh "$odb" "$case_spef" "$limit" "$folder/$case.report.log" > "$folder/$case.log" 2>&1
  local status=$?
  echo "- $case (status $status)"
  grep "^ECO_CLOCK" "$folder/$case.log"
  if [ $status -ne "$expected_status" ] || ! grep -q -- "$expected" "$folder/$case.log"; then
    echo "NEGATIVE FAIL: eco_clock_check.sh gave status $status on $case, $expected_status expected"
    failed=1
  fi
}

# three inputs without a figure, one over the limit
failed=0
run no_spef 2 "^ECO_CLOCK FAIL: the clock report stopped without its figures (CLOCK_REPORT FAIL (SS): no file" \
  "$folder/missing.spef" 340
run leaf_removed 2 "^ECO_CLOCK FAIL: the clock report stopped without its figures (CLOCK_REPORT FAIL (SS): 1 of" \
  "$folder/leaf_removed.spef" 340
run bad_limit 2 "^ECO_CLOCK FAIL: limit 340ps is not a number" "$spef" 340ps
run low_limit 1 "^ECO_CLOCK OVER: core_clk latest sink [0-9.]* ps at SS" "$spef" 250
[ $failed -eq 0 ] || exit 1
echo "NEGATIVE PASS: eco_clock_check.sh failed on all four inputs"
