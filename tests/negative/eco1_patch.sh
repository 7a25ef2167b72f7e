#!/bin/bash
# eco/eco1/cones.py on two bad inputs: the netlists given the wrong way
# round, and a source register that the patched netlist lacks
#   eco1_patch.sh RELEASE_SYNTH.odb PATCHED_SYNTH.odb RELEASE_FINAL.odb
set -u
cd "$(dirname "$0")/../.."
release=${1:?release synthesis database}
patched=${2:?patched synthesis database}
final=${3:?release final database}
folder=build/owncheck/eco1_patch
mkdir -p "$folder"
status=0

# the patched netlist as the release: its polarity register is then lost
grep capture_q eco/eco1/sources.txt > "$folder/capture.txt"
openroad -python -exit -no_splash eco/eco1/cones.py "$patched" "$release" "$final" "$folder/capture.txt" \
  "$folder/swapped.json" > "$folder/swapped.log" 2>&1
result=$?
if [ $result -ne 0 ] && grep -q "lost endpoints.*te_polarity_q" "$folder/swapped.log"; then
  echo "NEGATIVE PASS: swapped netlists fail: $(grep -o 'cones.py: the patched netlist has lost endpoints' "$folder/swapped.log")"
else
  echo "NEGATIVE FAIL: swapped netlists gave status $result"
  status=1
fi

# a source register that does not exist
printf '%s\n' 'u_status.no_such_q$_DFF_P_' > "$folder/sources.txt"
openroad -python -exit -no_splash eco/eco1/cones.py "$release" "$patched" "$final" "$folder/sources.txt" \
  "$folder/bad_source.json" > "$folder/bad_source.log" 2>&1
result=$?
if [ $result -ne 0 ] && grep -q "source register .* is not in the patched netlist" "$folder/bad_source.log"; then
  echo "NEGATIVE PASS: an unknown source register fails"
else
  echo "NEGATIVE FAIL: an unknown source register gave status $result"
  status=1
fi
exit $status
