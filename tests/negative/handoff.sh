#!/bin/bash
# The hand-off read-backs on bad copies of the SS views of make handoff: handoff.sh [HANDOFF]
set -u
cd "$(dirname "$0")/../.."

handoff=$(realpath -m "${1:-build/handoff}")
folder=build/owncheck/handoff
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
odb=build/flow/results/asap7/brg/eco/6_final.odb
for file in brg.lef brg.gds brg.v brg_SS.spef brg_SS.lib brg_layout.v constraints/brg_func_SS.sdc \
    readback/reference_func_SS.txt readback/layout_counts.txt; do
  [ -f "$handoff/$file" ] || { echo "NEGATIVE FAIL: no $handoff/$file (make handoff writes it)"; exit 1; }
done
[ -f "$odb" ] || { echo "NEGATIVE FAIL: no database $odb"; exit 1; }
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
"${PYTHON_EXE:-python3}" scripts/handoff/check_layout.py "$folder/brg.lef" "$handoff/brg.gds" \
  "$platform/KLayout/asap7.lyt" > "$folder/layout.log" 2>&1
expect_failure "LEF with pixel_data[95] renamed" "^HANDOFF_LAYOUT FAIL" "$folder/layout.log" $?

# LEF: an obstruction on a threshold implant over the whole die
awk '{ print } /^  OBS$/ { print "    LAYER LVTN ;"; print "     RECT  0 0.031 341.28 170.64 ;" }' \
  "$handoff/brg.lef" > "$folder/implant.lef"
"${PYTHON_EXE:-python3}" scripts/handoff/check_layout.py "$folder/implant.lef" "$handoff/brg.gds" \
  "$platform/KLayout/asap7.lyt" > "$folder/implant.log" 2>&1
expect_failure "LEF with an LVTN obstruction" "^- LEF obstructs LVTN" "$folder/implant.log" $?

# A bad hand-off folder shares every view but the one that is broken.
bad_copy() {
  local copy=$folder/$1
  mkdir -p "$copy/constraints" "$copy/readback"
  for file in brg.v brg_SS.spef brg_SS.lib brg_layout.v constraints/brg_func_SS.sdc readback/reference_func_SS.txt \
      readback/layout_counts.txt; do
    ln -s "$handoff/$file" "$copy/$file"
  done
}
run_timing() {
  BRG_CORNER=SS BRG_MODE=func BRG_PLATFORM=$platform BRG_HANDOFF=$folder/$1 \
    sta -exit -no_init -no_splash -threads 2 scripts/handoff/check_timing.tcl > "$folder/$1.log" 2>&1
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
