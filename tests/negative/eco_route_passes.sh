#!/bin/bash
# The ECO route's pass loop (flow/flow.mk, ECO_ROUTE with ECO_ROUTE_TRY) on
# stub passes that write the router's report or stop on DRT-1231. A later
# pass that stops on DRT-1231 once and then removes violations must go on to
# the next pass; a pass that removes none, a last pass that leaves some, and
# a pass that keeps stopping on the same pin must fail the stage.
# eco_route_passes.sh [FLOW_MK]; FLOW_MK defaults to flow/flow.mk.
set -u
cd "$(dirname "$0")/../.."
flow_mk=${1:-flow/flow.mk}
folder=$(pwd)/build/owncheck/eco_route_passes
rm -rf "$folder"
mkdir -p "$folder"

# The stub reads its plan from PLAN: one word per pass, attempts split by
# commas, each attempt a violation count or 'stop' (DRT-1231 on one pin).
cat > "$folder/stub.sh" <<'STUB'
#!/bin/bash
log=$1 pass=$2 report=$3 state=$4
attempt=$(( $(cat "$state/pass$pass" 2>/dev/null || echo 0) + 1 ))
echo $attempt > "$state/pass$pass"
word=$(echo "$PLAN" | tr ' ' '\n' | sed -n "${pass}p")
outcome=$(echo "$word" | tr ',' '\n' | sed -n "${attempt}p")
[ -n "$outcome" ] || { echo "stub: no outcome for pass $pass attempt $attempt" > "$log"; exit 2; }
if [ "$outcome" = stop ]; then
  printf '%s\n' '[ERROR DRT-1231] Pin u_sigstore.u_sig_bank0.write_data_q\[147\]$_DFF_P_/SE does not have access point' > "$log"
  exit 1
fi
: > "$report"
for i in $(seq 1 "$outcome"); do echo "violation type: Short" >> "$report"; done
echo "routed, $outcome violations" > "$log"
STUB
chmod +x "$folder/stub.sh"

macro=$(sed -n '/^ECO_ACCESS_FILE = /,/^ECO_CHECK = /p' "$flow_mk" | sed '$d')
if [ -z "$macro" ] || ! echo "$macro" | grep -q '^ECO_ROUTE = '; then
  echo "NEGATIVE FAIL: no ECO_ROUTE_TRY and ECO_ROUTE in $flow_mk"
  exit 1
fi

run() {  # run NAME PLAN: the stage's exit status
  local work=$folder/$1
  mkdir -p "$work/results" "$work/logs" "$work/reports" "$work/state"
  {
    echo "ECO_RESULTS = $work/results"
    echo "ECO_LOGS = $work/logs"
    echo "ECO_REPORTS = $work/reports"
    echo 'ECO_ROUTE_PASS = $(STUB) $(ECO_LOGS)/$(1)_route$(2).log $(2) $(ECO_REPORTS)/5_eco_route_drc_5_route_$(2).rpt $(STATE)'
    echo "$macro"
    printf 'all:\n\t$(call ECO_ROUTE,5_5_eco,5_eco_scan)\n'
  } > "$work/Makefile"
  PLAN="$2" make -s -C "$work" STUB="$folder/stub.sh" STATE="$work/state" > "$work/stage.log" 2>&1
  local status=$?
  sed "s/^/  $1: /" "$work/stage.log" | grep "ECO route"
  return $status
}

failures=0
expect() {  # expect pass|fail NAME PLAN
  run "$2" "$3"; local status=$?
  if { [ "$1" = pass ] && [ $status -ne 0 ]; } || { [ "$1" = fail ] && [ $status -eq 0 ]; }; then
    echo "  $2: exit $status, want $1"
    failures=$((failures + 1))
  fi
}
expect pass retry_in_pass2 "5 stop,2 0"
expect pass clean_first "0"
expect fail no_progress "5 5"
expect fail left_after_last "5 2 1"
expect fail same_pin "5 stop,stop"
if [ $failures -ne 0 ]; then
  echo "NEGATIVE FAIL: $failures of 5 stub stages ended otherwise than they should"
  exit 1
fi
echo "NEGATIVE PASS: the pass loop went on after a retry in pass 2 and failed the three bad stages"
