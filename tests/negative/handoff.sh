#!/bin/bash
# The hand-off read-backs on bad copies of the SS views of make handoff: [BUILD=...] handoff.sh [HANDOFF]
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
handoff=$(realpath -m "${1:-$build/handoff}")
folder=build/owncheck/handoff
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
odb=$build/flow/results/asap7/brg/eco/6_final.odb
report=${HANDOFF_SIGNOFF_REPORT:-$build/signoff/brg/report.json}
python=${PYTHON_EXE:-python3}
views="brg.v brg_SS.spef brg_SS.lib brg_SS_early.lib brg_layout.v constraints/brg_func_SS.sdc constraints/brg_shift_SS.sdc
  readback/reference_func_SS.txt readback/reference_shift_SS.txt readback/signoff_figures.txt readback/layout_counts.txt
  readback/model_nominal_SS.lib"
for file in brg.lef brg.gds $views; do
  [ -f "$handoff/$file" ] || { echo "NEGATIVE FAIL: no $handoff/$file (make handoff writes it)"; exit 1; }
done
[ -f "$odb" ] || { echo "NEGATIVE FAIL: no database $odb"; exit 1; }
[ -f "$report" ] || { echo "NEGATIVE FAIL: no sign-off report $report"; exit 1; }
rm -rf "$folder"
mkdir -p "$folder"
failed=0

# Each case runs a check and wants its FAIL line and a non-zero status.
expect_failure() {
  local name=$1 pattern=$2 log=$3 status=$4
  echo "- $name"
  grep -E "^(- |[A-Z_]+ (PASS|FAIL))" "$log" | head -5
  if [ "$status" -eq 0 ] || ! grep -q "$pattern" "$log"; then
    echo "NEGATIVE FAIL: $name was not refused (status $status)"
    failed=1
  fi
}

# pin order: the first two west pins swapped in a copy of the edge lists
tree=$folder/tree
mkdir -p "$tree/flow"
cp -r flow/pins "$tree/flow/"
awk 'NR == 1 { first = $0; next } NR == 2 { print; print first; next } { print }' flow/pins/west.txt > "$tree/flow/pins/west.txt"
BRG_ROOT=$(realpath "$tree") BRG_ODB=$odb BRG_PINS_TABLE=$folder/pins_table.rst \
  openroad -exit -no_init -no_splash -threads 2 scripts/handoff/pin_table.tcl > "$folder/pin_table.log" 2>&1
expect_failure "pin table against swapped west pins" "^PIN_TABLE FAIL" "$folder/pin_table.log" $?

# LEF and GDS: one pin renamed in the abstract
sed 's/^\(  PIN\|  END\) pixel_data\[95\]$/\1 pixel_data[96]/' "$handoff/brg.lef" > "$folder/brg.lef"
"$python" scripts/handoff/check_layout.py "$folder/brg.lef" "$handoff/brg.gds" \
  "$platform/KLayout/asap7.lyt" > "$folder/layout.log" 2>&1
expect_failure "LEF with pixel_data[95] renamed" "^HANDOFF_LAYOUT FAIL" "$folder/layout.log" $?

# LEF: an obstruction on a threshold implant over the whole die
awk '{ print } /^  OBS$/ { print "    LAYER LVTN ;"; print "     RECT  0 0.031 341.28 170.64 ;" }' \
  "$handoff/brg.lef" > "$folder/implant.lef"
"$python" scripts/handoff/check_layout.py "$folder/implant.lef" "$handoff/brg.gds" \
  "$platform/KLayout/asap7.lyt" > "$folder/implant.log" 2>&1
expect_failure "LEF with an LVTN obstruction" "^- LEF obstructs LVTN" "$folder/implant.log" $?

# A bad hand-off folder shares every view but the one that is broken.
bad_copy() {
  local copy=$folder/$1
  mkdir -p "$copy/constraints" "$copy/readback"
  for file in $views; do
    ln -s "$handoff/$file" "$copy/$file"
  done
}
run_timing() {
  BRG_CORNER=SS BRG_MODE=${2:-func} BRG_WNS_FROM=signoff BRG_SIGNOFF_FIGURES=$folder/$1/readback/signoff_figures.txt \
    BRG_PLATFORM=$platform BRG_HANDOFF=$folder/$1 \
    sta -exit -no_init -no_splash -threads 2 scripts/handoff/check_timing.tcl > "$folder/$1.log" 2>&1
}
run_figures() {
  "$python" scripts/handoff/signoff_figures.py "$1" "$folder/$2.txt" "$odb" "$PWD" "SS TT FF" \
    func=constraints/brg_func.sdc shift=constraints/brg_shift.sdc > "$folder/$2.log" 2>&1
}

# layout netlist: the first instance left out
bad_copy missing_instance
rm "$folder/missing_instance/brg_layout.v"
awk '!done && !inside && /^ [A-Za-z0-9_]+ [^ ]+ +\(\./ { inside = 1 }
     inside { if (/\);$/) { inside = 0; done = 1 }; next }
     { print }' "$handoff/brg_layout.v" > "$folder/missing_instance/brg_layout.v"
BRG_PLATFORM=$platform BRG_HANDOFF=$folder/missing_instance \
  openroad -exit -no_init -no_splash -threads 2 scripts/handoff/check_netlist.tcl > "$folder/missing_instance.log" 2>&1
expect_failure "layout netlist without its first instance" "^- .* instances in the netlist" "$folder/missing_instance.log" $?

# constraints: the pixel inputs' resolved -max delay 50 ps late
bad_copy shifted_delay
rm "$folder/shifted_delay/constraints/brg_func_SS.sdc"
awk '/^set_input_delay .* -max .*pixel_valid/ { $2 = sprintf("%.2f", $2 + 50) } { print }' \
  "$handoff/constraints/brg_func_SS.sdc" > "$folder/shifted_delay/constraints/brg_func_SS.sdc"
run_timing shifted_delay
expect_failure "pixel input delay 50 ps off" "^HANDOFF_TIMING FAIL" "$folder/shifted_delay.log" $?

# constraints: an exception on a pin that the netlist does not have
bad_copy unknown_pin
rm "$folder/unknown_pin/constraints/brg_func_SS.sdc"
{ cat "$handoff/constraints/brg_func_SS.sdc"
  echo "# a pin that does not exist"
  echo "set_false_path -to [get_pins no_such_register/D]"
} > "$folder/unknown_pin/constraints/brg_func_SS.sdc"
run_timing unknown_pin
expect_failure "exception on an unknown pin" "^HANDOFF_TIMING FAIL" "$folder/unknown_pin.log" $?

# constraints: the scan inputs' -min delay as the kit's clock-gate views gave
# it, 296.03 ps in place of 324.00 at SS
bad_copy gate_views
rm "$folder/gate_views/constraints/brg_shift_SS.sdc"
awk '/^set_input_delay .* -min / { $2 = sprintf("%.2f", $2 - 27.97) } { print }' \
  "$handoff/constraints/brg_shift_SS.sdc" > "$folder/gate_views/constraints/brg_shift_SS.sdc"
run_timing gate_views shift
expect_failure "shift inputs' -min delay from the kit's clock-gate views" "^- hold WNS: .* the sign-off report" \
  "$folder/gate_views.log" $?

# sign-off figures: a report whose shift hold at SS is 5 ps below the views'
bad_copy better_than_signoff
"$python" - "$report" "$folder/report_lower_hold.json" <<'PY'
import json
import sys

report = json.load(open(sys.argv[1]))
report["figures"]["hold_slack_shift_SS_ns"] -= 0.005
json.dump(report, open(sys.argv[2], "w"))
PY
rm "$folder/better_than_signoff/readback/signoff_figures.txt"
run_figures "$folder/report_lower_hold.json" lower_hold
cp "$folder/lower_hold.txt" "$folder/better_than_signoff/readback/signoff_figures.txt"
run_timing better_than_signoff shift
expect_failure "views 5 ps better than the sign-off report's shift hold" "^- hold WNS: .* the sign-off report" \
  "$folder/better_than_signoff.log" $?

# sign-off figures: a report without the shift figures, and one of another database
"$python" - "$report" "$folder/report_no_shift.json" "$folder/report_other_database.json" <<'PY'
import json
import sys

report = json.load(open(sys.argv[1]))
other = json.loads(json.dumps(report))
report["figures"] = {key: value for key, value in report["figures"].items() if "_shift_" not in key}
json.dump(report, open(sys.argv[2], "w"))
for name in other["inputs"]:
    if name.endswith("6_final.odb"):
        other["inputs"][name] = "0" * 64
json.dump(other, open(sys.argv[3], "w"))
PY
run_figures "$folder/report_no_shift.json" no_shift
expect_failure "sign-off report without shift figures" "^- the report has no figure hold_slack_shift_SS_ns" \
  "$folder/no_shift.log" $?
run_figures "$folder/report_other_database.json" other_database
expect_failure "sign-off report of another database" "is not the database of the report" "$folder/other_database.log" $?

# Liberty: the nominal view, as written before the margins
bad_copy nominal_view
rm "$folder/nominal_view/brg_SS.lib" "$folder/nominal_view/brg_SS_early.lib"
ln -s "$handoff/readback/model_nominal_SS.lib" "$folder/nominal_view/brg_SS.lib"
ln -s "$handoff/readback/model_nominal_SS.lib" "$folder/nominal_view/brg_SS_early.lib"
BRG_CORNER=SS BRG_PLATFORM=$platform BRG_HANDOFF=$folder/nominal_view \
  sta -exit -no_init -no_splash -threads 2 scripts/handoff/check_model.tcl > "$folder/nominal_view_model.log" 2>&1
expect_failure "nominal Liberty view without margins" "^- .* ps better)" "$folder/nominal_view_model.log" $?

# Liberty: 200 ps more on every clock-to-output delay of irq
bad_copy slow_irq
rm "$folder/slow_irq/brg_SS.lib"
python3 - "$handoff/brg_SS.lib" "$folder/slow_irq/brg_SS.lib" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index('pin("irq") {')
end = text.index('\n    pin(', start)

def slower(match):
    values = ",".join(f"{float(value) + 200:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'

block = re.sub(r'((?:cell_rise|cell_fall)\(template_\d+\) \{\n\s*index_1\([^)]*\);\n\s*)values\("([^"]*)"\)', slower, text[start:end])
open(sys.argv[2], "w").write(text[:start] + block + text[end:])
print("irq arcs made slower" if block != text[start:end] else "irq arcs unchanged")
PY
BRG_CORNER=SS BRG_PLATFORM=$platform BRG_HANDOFF=$folder/slow_irq \
  sta -exit -no_init -no_splash -threads 2 scripts/handoff/check_model.tcl > "$folder/slow_irq_model.log" 2>&1
expect_failure "Liberty with irq 200 ps slower" "^HANDOFF_MODEL FAIL" "$folder/slow_irq_model.log" $?

[ $failed -eq 0 ] || exit 1
echo "NEGATIVE PASS: every hand-off read-back refused its bad copy"
