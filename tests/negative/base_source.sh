#!/bin/bash
# scripts/base_source.sh on a head whose rtl/brg_crc.v has one more line,
# which the reverse patch leaves alone
set -u
cd "$(dirname "$0")/../.."

# a copy of the tree keeps build/base as it is
tree=build/owncheck/base_source/tree
rm -rf "$tree"
mkdir -p "$tree/scripts" "$tree/eco/eco2" "$tree/tests" "$tree/doc"
cp scripts/base_source.sh "$tree/scripts/" && cp eco/eco2/release-1.3.patch eco/eco2/release-1.3.sha256 "$tree/eco/eco2/" \
  && cp -r rtl tb model design.json "$tree/" && cp -r tests/cases "$tree/tests/" && cp doc/interface.rst "$tree/doc/" \
  || { echo "NEGATIVE FAIL: cannot copy the tree"; exit 1; }

bash "$tree/scripts/base_source.sh" > "$tree/clean.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  cat "$tree/clean.log"
  echo "NEGATIVE FAIL: base_source.sh fails on the head as it is (status $status)"
  exit 1
fi
cp "$tree/build/base/rtl/brg_crc.v" "$tree/brg_crc.v.clean"

echo "// one more line" >> "$tree/rtl/brg_crc.v"
bash "$tree/scripts/base_source.sh" > "$tree/edited.log" 2>&1
status=$?
cat "$tree/edited.log"
if [ $status -eq 0 ] || ! grep -q "^- digest differs: rtl/brg_crc.v$" "$tree/edited.log" \
    || ! grep -q "^BASE_SOURCE FAIL: the patched copy is not release 1.3" "$tree/edited.log"; then
  echo "NEGATIVE FAIL: base_source.sh did not fail on the edited copy (status $status)"
  exit 1
fi
if ! cmp -s "$tree/brg_crc.v.clean" "$tree/build/base/rtl/brg_crc.v"; then
  echo "NEGATIVE FAIL: build/base/rtl/brg_crc.v was replaced by a copy that failed its digest"
  exit 1
fi
echo "NEGATIVE PASS: base_source.sh failed with status $status and kept build/base"
