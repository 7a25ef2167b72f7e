#!/bin/bash
# make reset-x on a copy of the RTL whose irq_cause register has no reset
set -u
cd "$(dirname "$0")/../.."

# The run script works from its own tree, so the bad RTL goes into a copy.
tree=build/owncheck/reset_x/tree
rm -rf "$tree"
mkdir -p "$tree/tests" "$tree/tb"
cp -r design.json rtl "$tree/" && cp -r tb/macros "$tree/tb/" && cp -r tests/reset_x "$tree/tests/" \
  || { echo "NEGATIVE FAIL: cannot copy the tree"; exit 1; }

sed -i '/if (core_rst) begin/,/end else begin/{/irq_cause <= 4.d0;/d}' "$tree/rtl/brg_status.v"
if cmp -s rtl/brg_status.v "$tree/rtl/brg_status.v"; then
  echo "NEGATIVE FAIL: the reset of irq_cause was not found in rtl/brg_status.v"
  exit 1
fi
diff rtl/brg_status.v "$tree/rtl/brg_status.v"

# the check must refuse it
bash "$tree/tests/reset_x/run.sh" > "$tree/check.log" 2>&1
status=$?
cat "$tree/check.log"
if [ $status -eq 0 ] || ! grep -q "^RESET_X FAIL" "$tree/check.log"; then
  echo "NEGATIVE FAIL: reset-x did not fail (status $status)"
  exit 1
fi
echo "NEGATIVE PASS: reset-x failed with status $status"
