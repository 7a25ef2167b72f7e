#!/bin/bash
# make clock-report's check (scripts/clock_final_report.tcl) on a copy of a
# final database whose spare flop spare_crc0_sdfh_0 takes its clock pin from
# the tie of another group (crc1): that pin must stay a sink, without a
# clock arrival, and fail the check at SS. Spare flops on their own group's
# tie are no sinks. clock_report_spare.sh [ODB SPEF]
set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/brg/eco/6_final.odb}
spef=${2:-build/flow/results/asap7/brg/eco/6_final.spef}
work=$(pwd)/build/owncheck/clock_report_spare
mkdir -p "$work"
for path in "$odb" "$spef"; do
  [ -f "$path" ] || { echo "NEGATIVE FAIL: no file $path"; exit 1; }
done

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

BRG_ROOT=$(pwd) BRG_ODB=$work/bad.odb BRG_SPEF=$spef BRG_CORNER=SS FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  openroad -exit -no_init -no_splash -threads 4 scripts/clock_final_report.tcl > "$work/bad.log" 2>&1
status=$?
grep -E "^(Sinks:|Spare flop|CLOCK_REPORT)" "$work/bad.log"
if [ $status -eq 0 ] || ! grep -q "^CLOCK_REPORT FAIL (SS): 1 sinks without a clock arrival, first spare_crc0_sdfh_0/CLK" "$work/bad.log"; then
  echo "NEGATIVE FAIL: the check gave $status on a spare flop clocked from another group's tie"
  exit 1
fi
echo "NEGATIVE PASS: the spare flop on another group's tie stayed a sink and failed the check"
