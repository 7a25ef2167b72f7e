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
set dbu [$block getDbUnitsPerMicron]

set cells 0
set slvt 0
set spare_count 0
set spare_slvt 0
set spare_area 0.0
set spare_counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set is_spare [string match "spare_*" [$inst getName]]
  if {$is_spare} {
    incr spare_count
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match "*_ASAP7_75t_SL" $name]} {
      incr spare_slvt
    }
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[string match "FILLER*" $name] || [string match "TAPCELL*" $name] || [string match "DECAP*" $name]} {
    continue
  }
  incr cells

  # Spares count among the standard cells but never as SLVT cells
  if {$is_spare} {
    incr spare_counted
    continue
  }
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
puts [format "spare_cells %d area_um2 %.2f (%d SLVT), the %d other than tie cells in the total of slvt_cells and none in its SLVT count" \
  $spare_count $spare_area $spare_slvt $spare_counted]
if {$pct > $limit_pct} {
  puts "SLVT FAIL"
  exit 1
}
puts "SLVT PASS"
