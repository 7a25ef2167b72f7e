#!/bin/bash
# check_floorplan.tcl on a placed copy with one west pin moved to the east edge: check_floorplan.sh [ODB]
set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/brg/base/3_place.odb}
folder=build/owncheck/check_floorplan
mkdir -p "$folder"
[ -f "$odb" ] || { echo "NEGATIVE FAIL: no database $odb"; exit 1; }

# bad copy
cat > "$folder/break.tcl" <<'TCL'
read_db $::env(BRG_ODB)
set block [ord::get_db_block]
set file [open flow/pins/west.txt]
set name [lindex [split [string trim [read $file]] "\n"] 0]
close $file
set bterm [$block findBTerm $name]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set bottom [$box yMin]
set top [$box yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
set east [[$block getDieArea] xMax]
odb::dbBox_create $bpin $layer [expr {$east - $width}] $bottom $east $top
$bpin setPlacementStatus PLACED
puts "moved $name to the east edge on [$layer getName]"
write_db $::env(BRG_BAD_ODB)
TCL
BRG_ODB=$odb BRG_BAD_ODB=$folder/bad.odb openroad -exit -no_init -no_splash -threads 2 \
  "$folder/break.tcl" > "$folder/break.log" 2>&1 || { cat "$folder/break.log"; echo "NEGATIVE FAIL: no bad copy"; exit 1; }
grep "^moved" "$folder/break.log"

# the check must refuse it
BRG_CHECK_ODB=$folder/bad.odb BRG_CHECK_CONFIG=flow/config.mk \
  openroad -exit -no_init -no_splash -threads 2 scripts/check_floorplan.tcl > "$folder/check.log" 2>&1
status=$?
grep -E "^(FAIL|check_floorplan)" "$folder/check.log"
if [ $status -eq 0 ] || ! grep -q "^FAIL .*west edge" "$folder/check.log"; then
  echo "NEGATIVE FAIL: check_floorplan.tcl did not fail on the west edge (status $status)"
  exit 1
fi
echo "NEGATIVE PASS: check_floorplan.tcl failed with status $status"
