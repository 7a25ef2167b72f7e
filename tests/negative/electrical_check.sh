#!/bin/bash
# scripts/electrical_check.tcl without a SPEF, and with 0.5 pF added to one
# signal net: electrical_check.sh [ODB SPEF]
set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/brg/eco/6_final.odb}
spef=${2:-build/flow/results/asap7/brg/eco/6_final.spef}
folder=build/owncheck/electrical_check
mkdir -p "$folder"
for path in "$odb" "$spef"; do
  [ -f "$path" ] || { echo "NEGATIVE FAIL: no file $path"; exit 1; }
done

# the first capacitance of the first net, set to 0.5 pF
awk '/^\*D_NET/ { net++ } net == 1 && /^\*CAP/ { cap = 1; print; next }
     cap == 1 && NF == 3 { $3 = 0.5; cap = 2 } { print }' "$spef" > "$folder/loaded.spef"
cmp -s "$spef" "$folder/loaded.spef" && { echo "NEGATIVE FAIL: no capacitance changed"; exit 1; }

run() {
  local case=$1 spef_file=$2 expected=$3
  BRG_ROOT="$(pwd)" BRG_ODB="$odb" BRG_SPEF="$spef_file" BRG_CORNER=SS \
    openroad -exit -no_init -no_splash -threads 4 scripts/electrical_check.tcl > "$folder/$case.log" 2>&1
  local status=$?
  echo "- $case"
  grep -E "^(corner|ELECTRICAL)" "$folder/$case.log"
  if [ $status -eq 0 ] || ! grep -q -- "$expected" "$folder/$case.log"; then
    echo "NEGATIVE FAIL: electrical_check.tcl did not fail on $case (status $status)"
    failed=1
  fi
}

failed=0
run no_spef "$folder/missing.spef" "^ELECTRICAL FAIL: no file"
run loaded "$folder/loaded.spef" "^ELECTRICAL FAIL (SS)"
[ $failed -eq 0 ] || exit 1
echo "NEGATIVE PASS: electrical_check.tcl failed on both inputs"
