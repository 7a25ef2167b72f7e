#!/bin/bash
# check_spares.tcl on placed copies with one spare removed and one moved: check_spares.sh [ODB]
set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/brg/base/3_place.odb}
folder=build/owncheck/check_spares
mkdir -p "$folder"
[ -f "$odb" ] || { echo "NEGATIVE FAIL: no database $odb"; exit 1; }

# bad copies
cat > "$folder/break.tcl" <<'TCL'
read_db $::env(BRG_ODB)
set block [ord::get_db_block]
set spares [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_*_nand2_0 [$inst getName]] ? [$inst getName] : [continue]}
}]]
set inst [$block findInst [lindex $spares 0]]
set nets [lmap iterm [$inst getITerms] {
  expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch] ? [$iterm getNet] : [continue]}
}]
foreach net $nets {
  $net setDoNotTouch 0
}
$inst setDoNotTouch 0
if {$::env(BRG_BREAK) eq "missing"} {
  puts "removed [$inst getName]"
  odb::dbInst_destroy $inst
} else {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 5400}] $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  puts "moved [$inst getName] 5.4 um east"
}
foreach net $nets {
  $net setDoNotTouch 1
}
write_db $::env(BRG_BAD_ODB)
TCL
status=0
for break in missing moved; do
  BRG_ODB=$odb BRG_BREAK=$break BRG_BAD_ODB=$folder/$break.odb openroad -exit -no_init -no_splash -threads 2 \
    "$folder/break.tcl" > "$folder/break_$break.log" 2>&1 || { cat "$folder/break_$break.log"; echo "NEGATIVE FAIL: no $break copy"; exit 1; }
  grep -E "^(removed|moved)" "$folder/break_$break.log"
  BRG_CHECK_ODB=$folder/$break.odb BRG_CHECK_CONFIG=flow/config.mk \
    openroad -exit -no_init -no_splash -threads 2 scripts/check_spares.tcl > "$folder/check_$break.log" 2>&1
  result=$?
  grep -E "^(FAIL|CHECK_SPARES)" "$folder/check_$break.log"
  if [ $result -eq 0 ] || ! grep -q "^CHECK_SPARES FAIL" "$folder/check_$break.log"; then
    echo "NEGATIVE FAIL: check_spares.tcl passed the $break spare"
    status=1
  fi
done
[ $status -eq 0 ] && echo "NEGATIVE PASS: check_spares.tcl failed on a missing and on a moved spare"
exit $status
