#!/bin/bash
# check_spares.tcl on release 1.4's database with the patch less one cell line: check_spares_patch.sh [ODB]
set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/brg/eco2/6_final.odb}
patch=eco/eco2/te_both.patch
spare=spare_ingress1_inv_2
folder=build/owncheck/check_spares_patch
mkdir -p "$folder"
for path in "$odb" "$patch"; do
  [ -f "$path" ] || { echo "NEGATIVE FAIL: no file $path"; exit 1; }
done

# The spare keeps its input on the tie and drives a live pin, so only the
# list can tell it from an unused one.
grep -vE "^cell +$spare " "$patch" > "$folder/cut.patch"
[ $(( $(wc -l < "$patch") - $(wc -l < "$folder/cut.patch") )) -eq 1 ] \
  || { echo "NEGATIVE FAIL: $patch has no single cell line for $spare"; exit 1; }
echo "removed the cell line of $spare from $patch"

check() {  # check PATCH LOG: the check's status
  BRG_CHECK_ODB=$odb BRG_CHECK_CONFIG=flow/config.mk BRG_SPARE_PATCH=$1 \
    openroad -exit -no_init -no_splash -threads 2 scripts/check_spares.tcl > "$2" 2>&1
}
check "$patch" "$folder/full.log"; full=$?
check "$folder/cut.patch" "$folder/cut.log"; cut=$?
grep -h "^CHECK_SPARES" "$folder/full.log"
grep -hE "^(FAIL|CHECK_SPARES)" "$folder/cut.log" | cut -c1-240
if [ $full -ne 0 ] || [ $cut -eq 0 ] || ! grep -q "^CHECK_SPARES FAIL" "$folder/cut.log" \
    || ! grep -q "^FAIL  group .*$spare is in use but has no cell line" "$folder/cut.log"; then
  echo "NEGATIVE FAIL: the check gave $full with the patch (want 0) and $cut without $spare's cell line (want not 0)"
  exit 1
fi
echo "NEGATIVE PASS: check_spares.tcl passed the patch and failed it without the cell line of $spare"
