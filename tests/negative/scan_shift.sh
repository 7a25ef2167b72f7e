#!/bin/bash
# make scan-shift on a copy in which one chain flop has SE tied low: scan_shift.sh [ODB]
set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/brg/base/4_cts.odb}
folder=build/owncheck/scan_shift
tree=$folder/tree
[ -f "$odb" ] || { echo "NEGATIVE FAIL: no database $odb"; exit 1; }
rm -rf "$tree"
mkdir -p "$tree/tests" "$tree/tb"
cp -r tests/scan_shift "$tree/tests/" && cp -r tb/macros "$tree/tb/" || { echo "NEGATIVE FAIL: cannot copy the tree"; exit 1; }

# The chain wiring stays intact, so the tracer passes and only the
# simulation can see the flop load D in place of SI.
cat > "$folder/break.tcl" <<'TCL'
read_db $::env(BRG_ODB)
set block [ord::get_db_block]
set names {}
set tie ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name] && ![regexp {_sync|^spare_} [$inst getName]]} {
    lappend names [$inst getName]
  } elseif {$tie eq "" && [string match TIELO* $master_name] && ![[[$inst findITerm L] getNet] isDoNotTouch]} {
    set tie [[$inst findITerm L] getNet]
  }
}
if {[llength $names] == 0 || $tie eq ""} {
  error "no scan flop or no TIELO cell"
}
set flop [$block findInst [lindex [lsort $names] 0]]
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
bash "$tree/tests/scan_shift/run.sh" "$(realpath "$folder/bad.odb")" > "$folder/check.log" 2>&1
status=$?
cat "$folder/check.log"
if [ $status -eq 0 ] || ! grep -q "^SCAN_SHIFT FAIL" "$folder/check.log"; then
  echo "NEGATIVE FAIL: scan-shift did not fail (status $status)"
  exit 1
fi
echo "NEGATIVE PASS: scan-shift failed with status $status"
