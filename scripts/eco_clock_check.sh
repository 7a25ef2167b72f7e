#!/bin/bash
# core_clk's latest sink at SS against the ECO's clock limit:
# eco_clock_check.sh ODB SPEF LIMIT_PS LOG
# Exit 0 at or under the limit, 1 over it, 2 when there is no figure.
set -u

fail() {
  echo "ECO_CLOCK FAIL: $1"
  exit 2
}

[ $# -eq 4 ] || fail "usage: eco_clock_check.sh ODB SPEF LIMIT_PS LOG"
odb=$1
spef=$2
limit=$3
log=$4
[[ $limit =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "limit $limit is not a number"
root=$(cd "$(dirname "$0")/.." && pwd)

# The clock report holds the insertion delay to the given limit. It stops
# before its table when it cannot measure, for instance on a clock net
# without parasitics.
rm -f "$log"
BRG_ROOT=$root BRG_ODB=$odb BRG_SPEF=$spef BRG_CORNER=SS BRG_CLOCK_INSERTION_LIMIT=$limit \
  openroad -exit -no_init -no_splash -threads "${BRG_THREADS:-1}" \
  "$root/scripts/clock_final_report.tcl" > "$log" 2>&1
if ! grep -q -E '^CLOCK_REPORT (PASS \(SS\)$|FAIL \(SS\): figures over their limits)' "$log"; then
  fail "the clock report stopped without its figures ($(grep -m1 '^CLOCK_REPORT' "$log" || echo "no verdict"), $log)"
fi

latest=$(awk '$1 == "core_clk" && $3 ~ /^[0-9.]+$/ && $4 ~ /^[0-9.]+$/ { print $4; exit }' "$log")
sink=$(awk '$1 == "core_clk" { found = 1; next } found && $1 == "last" { print $2; exit }' "$log")
[ -n "$latest" ] || fail "no core_clk row in $log"
if awk -v latest="$latest" -v limit="$limit" 'BEGIN { exit !(latest > limit) }'; then
  echo "ECO_CLOCK OVER: core_clk latest sink $latest ps at SS ($sink), over $limit ps"
  exit 1
fi
echo "ECO_CLOCK PASS: core_clk latest sink $latest ps at SS ($sink), within $limit ps"
