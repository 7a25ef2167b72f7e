#!/bin/bash
# make hold-area on a placed copy with delay cells added: hold_area.sh [ODB]
set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/brg/base/3_place.odb}
folder=build/owncheck/hold_area
mkdir -p "$folder"
[ -f "$odb" ] || { echo "NEGATIVE FAIL: no database $odb"; exit 1; }

# Unplaced HB4 cells are added until they reach 12% of the standard-cell
# area. The check counts area only, so they need no connection.
cat > "$folder/break.tcl" <<'TCL'
read_db $::env(BRG_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isBlock]} {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match HB* [$master getName]] || [string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
set area [expr {double([$delay getWidth]) * [$delay getHeight] / $dbu / $dbu}]
set added 0
while {$hold_area < 0.12 * $cell_area} {
  odb::dbInst_create $block $delay "hold_negative_$added"
  set hold_area [expr {$hold_area + $area}]
  set cell_area [expr {$cell_area + $area}]
  incr added
}
puts "added $added delay cells"
write_db $::env(BRG_BAD_ODB)
TCL
BRG_ODB=$odb BRG_BAD_ODB=$folder/bad.odb openroad -exit -no_init -no_splash -threads 2 \
  "$folder/break.tcl" > "$folder/break.log" 2>&1 || { cat "$folder/break.log"; echo "NEGATIVE FAIL: no bad copy"; exit 1; }
grep "^added" "$folder/break.log"

# the check must refuse it
BRG_ODB=$folder/bad.odb openroad -exit -no_init -no_splash -threads 2 scripts/hold_area.tcl > "$folder/check.log" 2>&1
status=$?
grep -E "^(hold_|cell_|HOLD_AREA)" "$folder/check.log"
if [ $status -eq 0 ] || ! grep -q "^HOLD_AREA FAIL" "$folder/check.log"; then
  echo "NEGATIVE FAIL: hold-area did not fail (status $status)"
  exit 1
fi
echo "NEGATIVE PASS: hold-area failed with status $status"
