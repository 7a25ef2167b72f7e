#!/bin/bash
# The clock sizing guard (FLW-0888) with no core_clk arrival at any sink
set -u
cd "$(dirname "$0")/../.."
folder=build/owncheck/clock_size
mkdir -p "$folder"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} BRG_ROOT=$(pwd) BRG_NEGATIVE_DIR=$(pwd)/$folder \
  openroad -no_init -no_splash -exit -threads 2 tests/negative/clock_size.tcl > "$folder/run.log" 2>&1
status=$?
grep -E "^NEGATIVE|FLW-08(88|90)" "$folder/run.log"
[ $status -eq 0 ] && [ "$(grep -c '^NEGATIVE PASS' "$folder/run.log")" -eq 2 ]
