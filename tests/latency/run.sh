#!/bin/bash
# Latency bound of the interface specification and the clock crossings around it, on the RTL: run.sh [LIMIT [INGRESS [EGRESS]]]
set -u
cd "$(dirname "$0")/../.."

limit=${1:-20}
# core_clk cycles after one pix_clk cycle, and dsi_clk cycles after one core_clk cycle
ingress_limit=${2:-9}
egress_limit=${3:-3}
folder=${BRG_BUILD:-build}/bench/latency
mkdir -p "$folder"

files=$(python3 -c "import json; print(' '.join(json.load(open('${BRG_DESIGN:-design.json}'))['files']))") || exit 1
macros=$(ls tb/macros/*.v 2>/dev/null)
if [ -z "$macros" ]; then
  echo "LATENCY FAIL: no macro models in tb/macros"
  exit 1
fi
cells=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MODDUP -j 4 \
    --top-module latency_tb --Mdir "$folder/obj" -o latency \
    $files $macros $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    $cells/asap7sc7p5t_AO_RVT_TT_201020.v tests/latency/latency_tb.sv > "$folder/build.log" 2>&1; then
  grep -m5 "%Error" "$folder/build.log"
  echo "LATENCY FAIL: the simulation does not build; see $folder/build.log"
  exit 1
fi

"$folder/obj/latency" +limit="$limit" +ingress_limit="$ingress_limit" +egress_limit="$egress_limit" | tee "$folder/run.log" | grep -v "^- "
grep -q "^LATENCY PASS" "$folder/run.log"
