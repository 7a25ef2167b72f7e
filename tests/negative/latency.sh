#!/bin/bash
# make latency with a limit of 5 core_clk cycles, below the measured bound
set -u
cd "$(dirname "$0")/../.."

# a copy of the tree keeps the bench build of make latency as it is
tree=build/owncheck/latency/tree
rm -rf "$tree"
mkdir -p "$tree/tests" "$tree/tb"
cp -r design.json rtl "$tree/" && cp -r tb/macros "$tree/tb/" && cp -r tests/latency "$tree/tests/" \
  || { echo "NEGATIVE FAIL: cannot copy the tree"; exit 1; }

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} bash "$tree/tests/latency/run.sh" 5 > "$tree/check.log" 2>&1
status=$?
grep -E "^(latency:|LATENCY)" "$tree/check.log"
if [ $status -eq 0 ] || ! grep -q "^LATENCY FAIL" "$tree/check.log"; then
  echo "NEGATIVE FAIL: latency did not fail (status $status)"
  exit 1
fi
echo "NEGATIVE PASS: latency failed with status $status"
