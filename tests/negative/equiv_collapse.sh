#!/bin/bash
# scripts/equiv_collapse.sh on a miter whose one output is pi0 & pi1, not zero
set -u
cd "$(dirname "$0")/../.."
folder=build/owncheck/equiv_collapse_bad
rm -rf "$folder"
mkdir -p "$folder/equiv"
printf '.model bad\n.inputs a b\n.outputs po0\n.names a b po0\n11 1\n.end\n' > "$folder/bad.blif"
yosys-abc -c "read_blif $folder/bad.blif; strash; write_aiger $folder/equiv/abc.rest.aig" > /dev/null 2>&1
echo "undecided registers bad_q" > "$folder/equiv/points.txt"
bash scripts/equiv_collapse.sh "$folder" > "$folder/check.log" 2>&1
status=$?
cat "$folder/check.log"
if [ $status -eq 0 ] || ! grep -q "^EQUIV_COLLAPSE FAIL" "$folder/check.log"; then
  echo "NEGATIVE FAIL: equiv_collapse did not fail (status $status)"
  exit 1
fi
echo "NEGATIVE PASS: equiv_collapse failed with status $status"
