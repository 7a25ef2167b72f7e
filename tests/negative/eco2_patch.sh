#!/bin/bash
# The ECO edit and the synthesis patch on bad patches: eco2_patch.sh [ODB] [NETLIST]
set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/brg/eco/6_final.odb}
netlist=${2:-build/flow/results/asap7/brg/base/1_2_yosys.v}
patch=eco/eco2/te_both.patch
folder=build/owncheck/eco2_patch
work=$folder/flow
rm -rf "$folder"
mkdir -p "$work/results/asap7/brg/eco2"
for path in "$odb" "$netlist" "$patch"; do
  [ -f "$path" ] || { echo "NEGATIVE FAIL: no file $path"; exit 1; }
done
cp "$odb" "$work/results/asap7/brg/eco2/5_eco2_in.odb"

# a spare pin given the wrong tie, and a moved pin given the wrong old net
sed 's/^\(pin   spare_ingress1_nor2_0\/A   _11952_ *\)spare_ingress1_low_0/\1spare_ingress1_low_1/' "$patch" > "$folder/tie.patch"
sed 's/^\(move  _46904_\/B   te_cause_set   \)_22803_/\1_22802_/' "$patch" > "$folder/move.patch"
for bad in tie move; do
  cmp -s "$patch" "$folder/$bad.patch" && { echo "NEGATIVE FAIL: the $bad edit matched nothing in $patch"; exit 1; }
done

edit() {  # edit PATCH NAME: the edit's status
  TMPDIR=/tmp make --no-print-directory -f ${FLOW_HOME:-/opt/orfs/flow}/Makefile \
    DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/$work NUM_CORES=2 FLOW_VARIANT=eco2 run \
    RUN_SCRIPT=$PWD/flow/eco2.tcl RUN_LOG_NAME_STEM=edit_$2 BRG_ECO2_PATCH=$1 \
    BRG_ECO_IN=5_eco2_in BRG_ECO_OUT=edit_$2 > "$folder/edit_$2.log" 2>&1
}
status=0
edit "$PWD/$patch" good; good=$?
grep -h "FLW-0960\] nets:" "$folder/edit_good.log"
[ $good -eq 0 ] || { echo "NEGATIVE FAIL: the edit failed on the patch itself"; status=1; }
for bad in tie move; do
  edit "$PWD/$folder/$bad.patch" $bad; result=$?
  grep -h "ERROR FLW" "$folder/edit_$bad.log"
  [ $result -ne 0 ] && grep -q "ERROR FLW-09" "$folder/edit_$bad.log" \
    || { echo "NEGATIVE FAIL: the edit passed the $bad patch"; status=1; }
done

python3 eco/eco2/synth_patch.py "$patch" "$netlist" "$folder/good.v" || status=1
if python3 eco/eco2/synth_patch.py "$folder/move.patch" "$netlist" "$folder/move.v"; then
  echo "NEGATIVE FAIL: the synthesis patch passed the move patch"
  status=1
fi
[ $status -eq 0 ] && echo "NEGATIVE PASS: the edit and the synthesis patch refused a wrong tie and a wrong old net"
exit $status
