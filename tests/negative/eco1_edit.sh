#!/bin/bash
# The ECO's edit session with a reroute list that names a net the database
# lacks: it must stop (FLW-0909) and write no database
#   eco1_edit.sh FLOW_FOLDER   (a flow folder in which make eco1 has run)
set -u
cd "$(dirname "$0")/../.."
flow=${1:?flow folder of a run with the ECO}
source_results=$flow/results/asap7/brg/eco1
work=$(pwd)/build/owncheck/eco1_edit
rm -rf "$work"
mkdir -p "$work/results/asap7/brg/eco1" "$work/logs/asap7/brg/eco1" "$work/reports/asap7/brg/eco1"
for file in 5_eco1_in.odb eco1_patch.json; do
  cp "$source_results/$file" "$work/results/asap7/brg/eco1/" || { echo "NEGATIVE FAIL: no $file in $source_results"; exit 1; }
done
printf '# bad input\nno_such_net_anywhere\n' > "$work/reroute.txt"

TMPDIR=/tmp make --no-print-directory -f ${FLOW_HOME:-/opt/orfs/flow}/Makefile DESIGN_CONFIG=$(pwd)/flow/config.mk \
  WORK_HOME="$work" NUM_CORES=4 'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' FLOW_VARIANT=eco1 \
  run RUN_SCRIPT=$(pwd)/eco/eco1/eco1.tcl RUN_LOG_NAME_STEM=edit BRG_ECO1_STEP=edit \
  BRG_ECO1_PATCH="$work/results/asap7/brg/eco1/eco1_patch.json" BRG_ECO1_REROUTE="$work/reroute.txt" \
  BRG_ECO_IN=5_eco1_in BRG_ECO_OUT=5_eco1_edit > "$work/run.log" 2>&1
status=$?
grep -E "FLW-0909" "$work/run.log" | head -2
if [ $status -eq 0 ] || ! grep -q "ERROR FLW-0909" "$work/run.log" || [ -f "$work/results/asap7/brg/eco1/5_eco1_edit.odb" ]; then
  echo "NEGATIVE FAIL: the edit did not stop on an unknown reroute net (status $status)"
  exit 1
fi
echo "NEGATIVE PASS: the edit stopped with status $status and wrote no database"
