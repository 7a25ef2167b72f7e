# Hold-buffer and delay-cell area against 10% of standard-cell area.
# Usage: openroad -exit -no_init scripts/hold_area.tcl   with BRG_ODB set
# The repair buffers that hold fixing inserts are named hold*; delay cells are the HB* masters.

set db_file $::env(BRG_ODB)
set limit_pct 10.0
if {[info exists ::env(BRG_HOLD_LIMIT_PCT)]} {
  set limit_pct $::env(BRG_HOLD_LIMIT_PCT)
}
if {![file exists $db_file]} {
  puts "HOLD_AREA FAIL: no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set delay_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set type [$master getType]
  if {$type ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set is_delay [string match "HB*" [$master getName]]
  set is_hold [string match "hold*" [$inst getName]]
  if {$is_delay || $is_hold} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
  if {$is_delay} {
    incr delay_count
  }
}

if {$cell_area <= 0.0} {
  puts "HOLD_AREA FAIL: no standard cells in $db_file"
  exit 1
}
set pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_cells %d (delay cells %d)" $hold_count $delay_count]
puts [format "hold_area_um2 %.2f" $hold_area]
puts [format "cell_area_um2 %.2f" $cell_area]
puts [format "hold_area_pct %.2f (limit %.1f)" $pct $limit_pct]
if {$pct > $limit_pct} {
  puts "HOLD_AREA FAIL"
  exit 1
}
puts "HOLD_AREA PASS"
