#!/bin/bash
# make slvt on a copy with cells swapped to their SLVT twins: slvt.sh [ODB]
set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/brg/base/4_cts.odb}
folder=build/owncheck/slvt
mkdir -p "$folder"
[ -f "$odb" ] || { echo "NEGATIVE FAIL: no database $odb"; exit 1; }

# LVT and RVT cells go to SLVT in database order until 35% of them are SLVT
cat > "$folder/break.tcl" <<'TCL'
read_db $::env(BRG_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set swapped 0
foreach inst $cells {
  if {$slvt >= 0.35 * [llength $cells]} {
    break
  }
  if {[$inst isDoNotTouch]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr slvt
      incr swapped
    }
  }
}
puts "swapped $swapped cells, $slvt of [llength $cells] now SLVT"
write_db $::env(BRG_BAD_ODB)
TCL
BRG_ODB=$odb BRG_BAD_ODB=$folder/bad.odb openroad -exit -no_init -no_splash -threads 2 \
  "$folder/break.tcl" > "$folder/break.log" 2>&1 || { cat "$folder/break.log"; echo "NEGATIVE FAIL: no bad copy"; exit 1; }
grep "^swapped" "$folder/break.log"

# the check must refuse it
BRG_ODB=$folder/bad.odb openroad -exit -no_init -no_splash -threads 2 scripts/slvt_share.tcl > "$folder/check.log" 2>&1
status=$?
grep -E "^(slvt_|SLVT)" "$folder/check.log"
if [ $status -eq 0 ] || ! grep -q "^SLVT FAIL" "$folder/check.log"; then
  echo "NEGATIVE FAIL: slvt did not fail (status $status)"
  exit 1
fi
echo "NEGATIVE PASS: slvt failed with status $status"
