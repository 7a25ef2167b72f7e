#!/bin/bash
# Control outputs known after a minimum-length reset, four-state RTL simulation: run.sh [RESET_NS]
set -u
cd "$(dirname "$0")/../.."

reset_ns=${1:-216}
folder=build/reset_x
mkdir -p "$folder"
rm -f "$folder/reset_x.vvp" "$folder/run.log"

fail() {
  echo "RESET_X FAIL: $1"
  exit 1
}

# sources
command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "iverilog or vvp not on PATH"
files=$(python3 -c "import json; print(' '.join(json.load(open('${BRG_DESIGN:-design.json}'))['files']))") \
  || fail "no file list in design.json"
macros=$(ls tb/macros/*.v 2>/dev/null)
[ -n "$macros" ] || fail "no macro models in tb/macros"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for library in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020; do
  [ -f "$cells/asap7sc7p5t_$library.v" ] || fail "no cell models $cells/asap7sc7p5t_$library.v"
done

# build
# The bench goes first so that its timescale also covers the RTL, which has none.
if ! timeout 60 iverilog -g2012 -o "$folder/reset_x.vvp" -s reset_x_tb \
    tests/reset_x/reset_x_tb.sv $files $macros \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" > "$folder/build.log" 2>&1; then
  grep -m5 -i "error" "$folder/build.log"
  fail "the simulation does not build; see $folder/build.log"
fi

# run
timeout 120 vvp -n "$folder/reset_x.vvp" +reset_ns="$reset_ns" > "$folder/run.log" 2>&1
status=$?
grep -v "^VCD" "$folder/run.log" | grep -E "^(- |RESET_X)"
[ $status -eq 0 ] || fail "vvp ended with status $status; see $folder/run.log"
grep -q "^RESET_X PASS" "$folder/run.log" || { grep -q "^RESET_X FAIL" "$folder/run.log" || fail "no result in $folder/run.log"; exit 1; }
