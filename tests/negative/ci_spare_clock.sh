#!/bin/bash
# ci_checks.tcl on a placed copy whose spare flop clock comes from a tie cell outside its group: ci_spare_clock.sh [ODB]
set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/brg/base/3_place.odb}
work=$(pwd)/build/owncheck/ci_spare_clock
results=$work/results/asap7/brg/base
mkdir -p "$results"
[ -f "$odb" ] || { echo "NEGATIVE FAIL: no database $odb"; exit 1; }

# bad copy
cat > "$work/break.tcl" <<'TCL'
read_db $::env(BRG_ODB)
set block [ord::get_db_block]
set flop [$block findInst spare_crc0_sdfh_0]
set clock [$flop findITerm CLK]
[$clock getNet] setDoNotTouch 0
$clock disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] other_tie]
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block other_low]
[$tie findITerm L] connect $net
$clock connect $net
puts "clocked spare_crc0_sdfh_0 from other_tie"
write_db $::env(BRG_BAD_ODB)
TCL
BRG_ODB=$odb BRG_BAD_ODB=$results/3_place.odb openroad -exit -no_init -no_splash -threads 2 \
  "$work/break.tcl" > "$work/break.log" 2>&1 || { cat "$work/break.log"; echo "NEGATIVE FAIL: no bad copy"; exit 1; }
grep "^clocked" "$work/break.log"
cp "$(dirname "$odb")/3_place.sdc" "$results/" 2>/dev/null

# the check must refuse it
make --no-print-directory -f ${FLOW_HOME:-/opt/orfs/flow}/Makefile DESIGN_CONFIG=$(pwd)/flow/config.mk \
  WORK_HOME=$work NUM_CORES=2 'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  run RUN_SCRIPT=$(pwd)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks > "$work/check.log" 2>&1
status=$?
grep -E "^(check_setup:|Warning: [0-9]+ unclocked|  other|CI FAIL)" "$work/check.log"
if [ $status -eq 0 ] || ! grep -q "unclocked register/latch pins other than spare flops" "$work/check.log"; then
  echo "NEGATIVE FAIL: ci_checks.tcl passed a spare flop clocked from another tie"
  exit 1
fi
echo "NEGATIVE PASS: ci_checks.tcl failed with status $status"
