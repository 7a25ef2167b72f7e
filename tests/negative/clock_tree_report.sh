#!/bin/bash
# clock_tree_report.tcl with BRG_CLOCK_STRICT=1 on a placed copy (no tree) and
# on a clock-tree copy with delay cells ahead of one core_clk leaf buffer: clock_tree_report.sh [RESULTS]
set -u
cd "$(dirname "$0")/../.."

results=${1:-build/flow/results/asap7/brg/base}
folder=build/owncheck/clock_tree_report
work=$(pwd)/$folder/flow
copies=$work/results/asap7/brg/base
mkdir -p "$copies"
for stage in 3_place 4_cts; do
  cp "$results/$stage.odb" "$results/$stage.sdc" "$copies/" || { echo "NEGATIVE FAIL: no $stage in $results"; exit 1; }
done
cp "$copies/4_cts.sdc" "$copies/4_cts_delay.sdc"

# Eight HB4 cells go in series ahead of the first core_clk leaf buffer,
# placed on it, so every sink of that leaf arrives late.
cat > "$folder/break.tcl" <<'TCL'
read_db $::env(BRG_ODB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set leaves [lsort [lmap net [$block getNets] { $net getName }]]
set leaf [$block findNet [lindex [lsearch -all -inline -glob $leaves clknet_leaf_*core_clock_regs] 0]]
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
set input [$buffer findITerm A]
set net [$input getNet]
$input disconnect
lassign [$buffer getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set cell [odb::dbInst_create $block $delay "clock_negative_$index"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_negative_net_$index"]
  [$cell findITerm Y] connect $net
}
$input connect $net
puts "eight delay cells ahead of [$buffer getName], which drives [$leaf getName]"
write_db $::env(BRG_BAD_ODB)
TCL
BRG_ODB=$copies/4_cts.odb BRG_BAD_ODB=$copies/4_cts_delay.odb openroad -exit -no_init -no_splash -threads 2 \
  "$folder/break.tcl" > "$folder/break.log" 2>&1 || { cat "$folder/break.log"; echo "NEGATIVE FAIL: no bad copy"; exit 1; }
grep "^eight" "$folder/break.log"

# both copies must be refused
failed=0
for stage in 3_place 4_cts_delay; do
  make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG="$(pwd)/flow/config.mk" \
    WORK_HOME="$work" NUM_CORES=2 run RUN_SCRIPT="$(pwd)/scripts/clock_tree_report.tcl" \
    RUN_LOG_NAME_STEM="clock_tree_$stage" BRG_REPORT_STAGE=$stage BRG_CLOCK_STRICT=1 > "$folder/$stage.log" 2>&1
  status=$?
  echo "- $stage"
  grep -E "^(corner|[a-z]+ +[a-z_]+_clk |Limits|Error)" "$folder/$stage.log"
  if [ $status -eq 0 ] || ! grep -q "^Error: .*clock tree report: " "$folder/$stage.log"; then
    echo "NEGATIVE FAIL: clock_tree_report.tcl did not fail on $stage (status $status)"
    failed=1
  fi
done
[ $failed -eq 0 ] || exit 1
echo "NEGATIVE PASS: clock_tree_report.tcl failed on both copies"
