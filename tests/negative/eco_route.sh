#!/bin/bash
# flow/eco.tcl and flow/eco_route.tcl on bad inputs: a database without its
# SPEF (FLW-0878); a later route pass without the report of the pass before
# (FLW-0893); a database in which one two-pin net has lost both its wires and
# its guides, so that nothing routes it (FLW-0877), and a last pass given one
# router iteration for every net of the cells in a 4 um square, which leaves
# violations (FLW-0894).
# eco_route.sh [ODB SPEF]; the last two cases run the detailed router over
# the whole die, about an hour on 4 threads beside other runs.
set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/brg/eco/6_final.odb}
spef=${2:-build/flow/results/asap7/brg/eco/6_final.spef}
work=$(pwd)/build/owncheck/eco_route
results=$work/results/asap7/brg/neg
mkdir -p "$results"
for path in "$odb" "$spef"; do
  [ -f "$path" ] || { echo "NEGATIVE FAIL: no file $path"; exit 1; }
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

# the bad inputs
cp "$odb" "$results/no_spef.odb"
rm -f "$results/no_spef.spef"
# The second two-pin net keeps its guides, so that the router has a net to
# route: with none it stops on DRT-0626 before the check is reached.
cat > "$work/open_net.tcl" <<'TCL'
read_db $::env(NEG_ODB)
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getITermCount] == 2
      && [$net getBTermCount] == 0 && [$net getWire] ne "NULL" && ![string match clknet* [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    if {$count == 0} {
      $net clearGuides
      puts "OPENED [$net getName]"
    }
    incr count
    if {$count == 2} {
      break
    }
  }
}
write_db $::env(NEG_OUT)
TCL
NEG_ODB="$odb" NEG_OUT="$results/open_net.odb" openroad -exit -no_init -no_splash "$work/open_net.tcl" \
  > "$work/open_net_make.log" 2>&1
opened=$(grep -m1 '^OPENED' "$work/open_net_make.log" | cut -d' ' -f2)
[ -n "$opened" ] || { echo "NEGATIVE FAIL: no net opened"; exit 1; }
cp "$spef" "$results/open_net.spef"
cp "$odb" "$results/no_report.odb"
rm -f "$work/reports/asap7/brg/neg/5_eco_route_drc_no_report_out_1.rpt"

# every net of the cells in a square of logic beside the band buffer loses
# its wires, keeping its guides
cat > "$work/crowded.tcl" <<'TCL'
read_db $::env(NEG_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set box [list [expr {121 * $unit}] [expr {12 * $unit}] [expr {125 * $unit}] [expr {16 * $unit}]]
set count 0
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  if {[[$inst getMaster] isBlock]
      || [$bbox xMax] < [lindex $box 0] || [$bbox xMin] > [lindex $box 2]
      || [$bbox yMax] < [lindex $box 1] || [$bbox yMin] > [lindex $box 3]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
}
puts "CROWDED $count"
write_db $::env(NEG_OUT)
TCL
NEG_ODB="$odb" NEG_OUT="$results/crowded.odb" openroad -exit -no_init -no_splash "$work/crowded.tcl" \
  > "$work/crowded_make.log" 2>&1
crowded=$(grep -m1 '^CROWDED' "$work/crowded_make.log" | cut -d' ' -f2)
[ -n "$crowded" ] && [ "$crowded" -gt 20 ] || { echo "NEGATIVE FAIL: too few nets opened in the square ($crowded)"; exit 1; }

run() {
  local script=$1 case=$2 expected=$3
  shift 3
  TMPDIR=/tmp make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$(pwd)/flow/config.mk" \
    WORK_HOME="$work" NUM_CORES=4 "DONT_USE_CELLS=$dont_use" FLOW_VARIANT=neg run \
    RUN_SCRIPT="$(pwd)/flow/$script" RUN_LOG_NAME_STEM=$case BRG_ECO_IN=$case BRG_ECO_OUT=${case}_out "$@" \
    > "$work/$case.log" 2>&1
  local status=$?
  echo "- $case"
  grep -E "FLW-08(7[5-8]|8[0-3]|9[34])" "$work/$case.log" | head -5
  if [ $status -eq 0 ] || ! grep -q -- "$expected" "$work/$case.log"; then
    echo "NEGATIVE FAIL: flow/$script did not fail on $case (status $status)"
    failed=1
  fi
}

failed=0
run eco.tcl no_spef "ERROR FLW-0878" BRG_ECO_MODE=func
run eco_route.tcl no_report "ERROR FLW-0893" BRG_ECO_PASS=2 BRG_ECO_ROUTE_PASSES=3
run eco_route.tcl open_net "ERROR FLW-0877" BRG_ECO_PASS=1 BRG_ECO_ROUTE_PASSES=1 BRG_ECO_ROUTE_ITER=1
run eco_route.tcl crowded "ERROR FLW-0894" BRG_ECO_PASS=1 BRG_ECO_ROUTE_PASSES=1 BRG_ECO_ROUTE_ITER=1
[ $failed -eq 0 ] || exit 1
echo "NEGATIVE PASS: the ECO scripts failed on all four inputs (net $opened left open, $crowded nets in the square)"
