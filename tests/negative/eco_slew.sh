#!/bin/bash
# The ECO slew step's report guards (FLW-0884, FLW-0885) on bad reports
set -u
cd "$(dirname "$0")/../.."
folder=build/owncheck/eco_slew
mkdir -p "$folder"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} BRG_ROOT=$(pwd) BRG_NEGATIVE_DIR=$(pwd)/$folder \
  openroad -no_init -no_splash -exit tests/negative/eco_slew.tcl > "$folder/run.log" 2>&1
status=$?
grep -E "^NEGATIVE" "$folder/run.log"
[ $status -eq 0 ] && [ "$(grep -c '^NEGATIVE PASS' "$folder/run.log")" -eq 2 ]
