#!/bin/bash
# Register next states that the sign-off equiv check left undecided, settled
# by BDDs: equiv_collapse.sh [SIGNOFF_FOLDER]
#
# The ECO's patched synthesis maps the CRC's XOR trees otherwise than the
# release's, and the check's SAT engine gives up on such parity cones. Its
# remaining miter (abc.rest.aig, one output a register, zero when proved)
# is collapsed into BDDs, on which an XOR tree stays small. Every output
# must come out constant zero.
set -u
folder=${1:-build/signoff/brg_eco1}
miter=$folder/equiv/abc.rest.aig
points=$folder/equiv/points.txt
work=build/owncheck/equiv_collapse
mkdir -p "$work"

fail() {
  echo "EQUIV_COLLAPSE FAIL: $1"
  exit 1
}

command -v yosys-abc >/dev/null || fail "yosys-abc not on PATH"
[ -f "$miter" ] || fail "no miter $miter from the sign-off run"
[ -f "$points" ] || fail "no list $points from the sign-off run"
undecided=$(grep -c "^undecided" "$points")

timeout 900 yosys-abc -c "read_aiger $miter; strash; collapse; sweep; write_blif $work/collapsed.blif" \
  > "$work/abc.log" 2>&1 || fail "ABC stopped (see $work/abc.log)"
[ -f "$work/collapsed.blif" ] || fail "ABC wrote no $work/collapsed.blif"

# Each output is a .names block: an empty cube with ' 0' is the constant zero.
outputs=$(grep -c "^\.names po" "$work/collapsed.blif")
python3 - "$work/collapsed.blif" <<'PY' || fail "an output is not the constant zero (see $work/collapsed.blif)"
import sys

lines = open(sys.argv[1]).read().replace("\\\n", " ").splitlines()
bad = []
index = 0
while index < len(lines):
    line = lines[index].split()
    if line and line[0] == ".names" and line[-1].startswith("po"):
        body = []
        index += 1
        while index < len(lines) and not lines[index].startswith("."):
            body.append(lines[index].strip())
            index += 1
        if len(line) != 2 or body != ["0"]:
            bad.append(line[-1])
        continue
    index += 1
if bad:
    print("- outputs not proved zero: " + ", ".join(bad[:10]))
    sys.exit(1)
PY
[ "$outputs" -gt 0 ] || fail "no outputs in $work/collapsed.blif"
echo "EQUIV_COLLAPSE PASS: $outputs miter outputs constant zero, $undecided registers undecided by the sign-off run among them"
