#!/bin/bash
# The ECO route's DRT-1231 retry (flow/flow.mk, ECO_ROUTE_TRY) on a stub pass:
# it must run once more with the pin reopened, and give up when the stub
# keeps failing on the same pin
set -u
cd "$(dirname "$0")/../.."
folder=$(pwd)/build/owncheck/eco_access
rm -rf "$folder"
mkdir -p "$folder/logs" "$folder/results"

cat > "$folder/stub.sh" <<'STUB'
#!/bin/bash
log=$1
file=$2
mode=$3
if [ "$mode" = mends ] && [ -f "$file" ] && grep -q 'old_q' "$file"; then
  echo routed > "$log"
  exit 0
fi
printf '%s\n' '[ERROR DRT-1231] Pin u_sigstore.old_q\[413\]$_DFF_P_/SI does not have access point' > "$log"
exit 1
STUB
chmod +x "$folder/stub.sh"

# the retry macro as the flow has it, around the stub
macro=$(sed -n '/^ECO_ACCESS_FILE = /,/^# Later passes/p' flow/flow.mk | sed '$d')
[ -n "$macro" ] || { echo "NEGATIVE FAIL: no ECO_ROUTE_TRY in flow/flow.mk"; exit 1; }
{
  echo "ECO_RESULTS = $folder/results"
  echo "ECO_LOGS = $folder/logs"
  echo 'ECO_ROUTE_PASS = $(STUB) $(ECO_LOGS)/$(1)_route$(2).log $(ECO_ACCESS_FILE) $(MODE)'
  echo "$macro"
  printf 'all:\n\t$(call ECO_ROUTE_TRY,5_5_eco,1,5_eco_scan)\n'
} > "$folder/Makefile"

make -s -C "$folder" STUB="$folder/stub.sh" MODE=mends > "$folder/mends.log" 2>&1
good=$?
make -s -C "$folder" STUB="$folder/stub.sh" MODE=fails > "$folder/fails.log" 2>&1
bad=$?
cat "$folder/mends.log" "$folder/fails.log" | grep "^ECO route"
if [ $good -ne 0 ] || [ $bad -eq 0 ] || ! grep -q "failed (attempt 2" "$folder/fails.log"; then
  echo "NEGATIVE FAIL: the retry passed $good (want 0) and $bad (want not 0)"
  exit 1
fi
echo "NEGATIVE PASS: the retry mended the stub pass and gave up on the one that kept failing"
