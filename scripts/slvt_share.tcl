# SLVT cells against 32% of the standard cells (fill, taps and macros aside).
# Usage: openroad -exit -no_init scripts/slvt_share.tcl   with BRG_ODB set

set db_file $::env(BRG_ODB)
set limit_pct 32.0
if {[info exists ::env(BRG_SLVT_LIMIT_PCT)]} {
  set limit_pct $::env(BRG_SLVT_LIMIT_PCT)
}
if {![file exists $db_file]} {
  puts "SLVT FAIL: no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {[string match "FILLER*" $name] || [string match "TAPCELL*" $name] || [string match "DECAP*" $name]} {
    continue
  }
  incr cells
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "SLVT FAIL: no standard cells in $db_file"
  exit 1
}
set pct [expr {100.0 * $slvt / $cells}]
puts [format "slvt_cells %d of %d" $slvt $cells]
puts [format "slvt_pct %.2f (limit %.1f)" $pct $limit_pct]
if {$pct > $limit_pct} {
  puts "SLVT FAIL"
  exit 1
}
puts "SLVT PASS"
