#!/bin/bash
# Scan shift flush of every chain on a scan-inserted database: run.sh [ODB]
set -u
cd "$(dirname "$0")/../.."

folder=build/scan_shift
results=build/flow/results/asap7/brg/base
mkdir -p "$folder"
rm -f "$folder"/{design.odb,netlist.v,chains.txt,chains.log,scan_shift.vvp,build.log,run.log}

fail() {
  echo "SCAN_SHIFT FAIL: $1"
  exit 1
}

# database
odb=${1:-${BRG_ODB:-}}
if [ -z "$odb" ]; then
  for stage in 4_cts 3_place; do
    if [ -f "$results/$stage.odb" ]; then
      odb=$results/$stage.odb
      break
    fi
  done
fi
[ -n "$odb" ] && [ -f "$odb" ] || fail "no database (${odb:-none found under $results})"
# The flow may rewrite its results while this runs.
cp "$odb" "$folder/design.odb" || fail "cannot copy $odb"
echo "- database: $odb"

# chains and netlist
command -v openroad >/dev/null || fail "openroad not on PATH"
BRG_ODB=$folder/design.odb BRG_NETLIST=$folder/netlist.v BRG_CHAINS=$folder/chains.txt \
  timeout 300 openroad -exit -no_init -no_splash -threads 4 tests/scan_shift/chains.tcl > "$folder/chains.log" 2>&1
status=$?
grep -E "^(chain [0-9]|[0-9]+ (of|scan)|chains traced)" "$folder/chains.log" | sed 's/^/- /'
[ $status -eq 0 ] || fail "chains not traced (status $status); see $folder/chains.log"
[ -s "$folder/netlist.v" ] || fail "no netlist written; see $folder/chains.log"

# cell models
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
python3 tests/scan_shift/cell_models.py "$cells" "$folder/cells" || fail "no cell models from $cells"
macros=$(ls tb/macros/*.v 2>/dev/null)
[ -n "$macros" ] || fail "no macro models in tb/macros"

# simulation
command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "iverilog or vvp not on PATH"
# The bench goes first so that its timescale also covers the netlist.
if ! timeout 300 iverilog -g2012 -o "$folder/scan_shift.vvp" -s scan_shift_tb \
    tests/scan_shift/scan_shift_tb.sv "$folder/netlist.v" $macros "$folder"/cells/*.v > "$folder/build.log" 2>&1; then
  grep -m5 -i "error" "$folder/build.log"
  fail "the simulation does not build; see $folder/build.log"
fi
timeout 900 vvp -n "$folder/scan_shift.vvp" +chains="$folder/chains.txt" > "$folder/run.log" 2>&1
status=$?
grep -E "^(- |SCAN_SHIFT)" "$folder/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status; see $folder/run.log"
grep -q "^SCAN_SHIFT PASS" "$folder/run.log" || { grep -q "^SCAN_SHIFT FAIL" "$folder/run.log" || fail "no result in $folder/run.log"; exit 1; }
