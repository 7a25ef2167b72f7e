#!/bin/bash
# flow/eco.tcl on two bad inputs: a database without its SPEF (FLW-0878),
# and, in a session that routes, a database in which one two-pin net has
# lost both its wires and its guides, so that nothing routes it (FLW-0877).
# eco_route.sh [ODB SPEF]; the second case runs the detailed router over the
# whole die, 55 minutes on 4 threads beside other runs (r11).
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
cat > "$work/open_net.tcl" <<'TCL'
read_db $::env(NEG_ODB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getITermCount] == 2
      && [$net getBTermCount] == 0 && [$net getWire] ne "NULL" && ![string match clknet* [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    puts "OPENED [$net getName]"
    break
  }
}
write_db $::env(NEG_OUT)
TCL
NEG_ODB="$odb" NEG_OUT="$results/open_net.odb" openroad -exit -no_init -no_splash "$work/open_net.tcl" \
  > "$work/open_net_make.log" 2>&1
opened=$(grep -m1 '^OPENED' "$work/open_net_make.log" | cut -d' ' -f2)
[ -n "$opened" ] || { echo "NEGATIVE FAIL: no net opened"; exit 1; }
cp "$spef" "$results/open_net.spef"

run() {
  local case=$1 expected=$2
  shift 2
  TMPDIR=/tmp make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$(pwd)/flow/config.mk" \
    WORK_HOME="$work" NUM_CORES=4 "DONT_USE_CELLS=$dont_use" FLOW_VARIANT=neg run \
    RUN_SCRIPT="$(pwd)/flow/eco.tcl" RUN_LOG_NAME_STEM=$case BRG_ECO_IN=$case BRG_ECO_OUT=${case}_out "$@" \
    > "$work/$case.log" 2>&1
  local status=$?
  echo "- $case"
  grep -E "FLW-087[5-8]" "$work/$case.log" | head -5
  if [ $status -eq 0 ] || ! grep -q -- "$expected" "$work/$case.log"; then
    echo "NEGATIVE FAIL: flow/eco.tcl did not fail on $case (status $status)"
    failed=1
  fi
}

failed=0
run no_spef "ERROR FLW-0878" BRG_ECO_MODE=func
run open_net "ERROR FLW-0877" BRG_ECO_MODE=scan BRG_ECO_ROUTE=1 BRG_ECO_ROUTE_PASSES=1 BRG_ECO_ROUTE_ITER=1
[ $failed -eq 0 ] || exit 1
echo "NEGATIVE PASS: flow/eco.tcl failed on both inputs (net $opened left open)"
