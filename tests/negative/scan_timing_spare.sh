#!/bin/bash
# make scan-timing's check (scripts/scan_free_timing.tcl) on a copy of a final
# database whose spare flop spare_crc0_sdfh_0 takes its clock pin from the tie
# of another group (crc1): that flop must count as a register without
# scan_clk and fail the check, while the unchanged database passes.
# scan_timing_spare.sh [ODB SPEF]
set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/brg/eco/6_final.odb}
spef=${2:-build/flow/results/asap7/brg/eco/6_final.spef}
work=$(pwd)/build/owncheck/scan_timing_spare
mkdir -p "$work"
for path in "$odb" "$spef"; do
  [ -f "$path" ] || { echo "NEGATIVE FAIL: no file $path"; exit 1; }
done
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

cat > "$work/break.tcl" <<'TCL'
read_db $::env(BRG_ODB)
set block [ord::get_db_block]
set flop [$block findInst spare_crc0_sdfh_0]
set other [$block findNet spare_crc1_low_0]
if {$flop eq "NULL" || $other eq "NULL"} {
  puts "no spare_crc0_sdfh_0 or spare_crc1_low_0"
  exit 1
}
set clock [$flop findITerm CLK]
[$clock getNet] setDoNotTouch 0
$other setDoNotTouch 0
$clock disconnect
$clock connect $other
puts "clocked spare_crc0_sdfh_0 from spare_crc1_low_0"
write_db $::env(BRG_BAD_ODB)
TCL
BRG_ODB=$odb BRG_BAD_ODB=$work/bad.odb openroad -exit -no_init -no_splash -threads 2 \
  "$work/break.tcl" > "$work/break.log" 2>&1 || { cat "$work/break.log"; echo "NEGATIVE FAIL: no bad copy"; exit 1; }
grep "^clocked" "$work/break.log"

check() {  # check DATABASE LOG: the check's status at SS
  BRG_ROOT=$(pwd) BRG_ODB=$1 BRG_SPEF=$spef BRG_CORNER=SS \
    openroad -exit -no_init -no_splash -threads 4 scripts/scan_free_timing.tcl > "$2" 2>&1
}
check "$odb" "$work/good.log"; good=$?
check "$work/bad.odb" "$work/bad.log"; bad=$?
grep -hE "^(corner SS|no scan_clk|spare flop clock|SCAN_TIMING)" "$work/good.log" "$work/bad.log"
if [ $good -ne 0 ] || [ $bad -eq 0 ] || ! grep -q "^no scan_clk at spare_crc0_sdfh_0/CLK" "$work/bad.log"; then
  echo "NEGATIVE FAIL: the check gave $good on the database (want 0) and $bad on the bad copy (want not 0)"
  exit 1
fi
echo "NEGATIVE PASS: the check passed the database and failed the copy with a spare flop on another group's tie"
