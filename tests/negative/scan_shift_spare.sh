#!/bin/bash
# The scan-shift tracer (tests/scan_shift/chains.tcl) on a copy of release
# 1.4's database whose used spare flop is cut out of its chain, with SI back
# on its tie and CLK and SE still live: that flop must count as a scan flop
# on no chain, while the unchanged database passes. scan_shift_spare.sh [ODB]
set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/brg/eco2/6_final.odb}
folder=build/owncheck/scan_shift_spare
mkdir -p "$folder"
[ -f "$odb" ] || { echo "NEGATIVE FAIL: no database $odb"; exit 1; }

# The next flop's SI goes back to the net in front of the spare.
cat > "$folder/break.tcl" <<'TCL'
read_db $::env(BRG_ODB)
set block [ord::get_db_block]
set spare ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_sdfh_[0-9]+$} [$inst getName] -> group]
      && ![string match "spare_${group}_low_*" [[[$inst findITerm SI] getNet] getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  puts "no spare flop on a chain"
  exit 1
}
set scan_in [$spare findITerm SI]
set link [$scan_in getNet]
set next ""
foreach iterm [[[$spare findITerm QN] getNet] getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
    set next $iterm
  }
}
set tie [$block findNet spare_${group}_low_1]
if {$next eq "" || $tie eq "NULL"} {
  puts "no flop after [$spare getName] or no tie net spare_${group}_low_1"
  exit 1
}
$tie setDoNotTouch 0
$scan_in disconnect
$scan_in connect $tie
$tie setDoNotTouch 1
$next disconnect
$next connect $link
puts "cut [$spare getName] out of its chain: SI on [$tie getName], [[$next getInst] getName]/SI on [$link getName]"
write_db $::env(BRG_BAD_ODB)
TCL
BRG_ODB=$odb BRG_BAD_ODB=$folder/bad.odb openroad -exit -no_init -no_splash -threads 2 \
  "$folder/break.tcl" > "$folder/break.log" 2>&1 || { cat "$folder/break.log"; echo "NEGATIVE FAIL: no bad copy"; exit 1; }
grep "^cut" "$folder/break.log"

trace() {  # trace DATABASE NAME: the tracer's status
  BRG_ODB=$1 BRG_NETLIST=$folder/$2.v BRG_CHAINS=$folder/$2_chains.txt \
    openroad -exit -no_init -no_splash -threads 2 tests/scan_shift/chains.tcl > "$folder/$2.log" 2>&1
}
trace "$odb" good; good=$?
trace "$folder/bad.odb" bad; bad=$?
grep -hE "^([0-9]+ (of|scan)|chains traced)" "$folder/good.log" "$folder/bad.log"
if [ $good -ne 0 ] || [ $bad -eq 0 ] || ! grep -q "^1 scan flops on no chain" "$folder/bad.log"; then
  echo "NEGATIVE FAIL: the tracer gave $good on the database (want 0) and $bad on the bad copy (want not 0)"
  exit 1
fi
echo "NEGATIVE PASS: the tracer passed the database and failed the copy with its used spare flop off the chain"
