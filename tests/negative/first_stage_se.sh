#!/bin/bash
# make first-stage-se on a copy with one first stage's SE tied low: first_stage_se.sh [ODB]
set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/brg/base/4_cts.odb}
folder=build/owncheck/first_stage_se
mkdir -p "$folder"
[ -f "$odb" ] || { echo "NEGATIVE FAIL: no database $odb"; exit 1; }

# bad copy
cat > "$folder/break.tcl" <<'TCL'
read_db $::env(BRG_ODB)
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match {*_sync*meta_q*} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $names] 0]]
set tie ""
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]] && ![[[$inst findITerm L] getNet] isDoNotTouch]} {
    set tie [[$inst findITerm L] getNet]
    break
  }
}
if {$flop eq "NULL" || $tie eq ""} {
  error "no first stage or no TIELO cell"
}
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $tie
puts "SE of [$flop getName] now on [$tie getName]"
write_db $::env(BRG_BAD_ODB)
TCL
BRG_ODB=$odb BRG_BAD_ODB=$folder/bad.odb openroad -exit -no_init -no_splash -threads 2 \
  "$folder/break.tcl" > "$folder/break.log" 2>&1 || { cat "$folder/break.log"; echo "NEGATIVE FAIL: no bad copy"; exit 1; }
grep "^SE of" "$folder/break.log"

# the check must refuse it
BRG_ODB=$folder/bad.odb openroad -exit -no_init -no_splash -threads 2 scripts/first_stage_scan_enable.tcl \
  > "$folder/check.log" 2>&1
status=$?
grep -E "^(- |FIRST_STAGE_SE)" "$folder/check.log"
if [ $status -eq 0 ] || ! grep -q "^FIRST_STAGE_SE FAIL" "$folder/check.log"; then
  echo "NEGATIVE FAIL: first-stage-se did not fail (status $status)"
  exit 1
fi
echo "NEGATIVE PASS: first-stage-se failed with status $status"
