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

# A spare is in use once an output drives a load or an input leaves the tie
# nets of its own group (spare_GROUP_low_N), as after a metal-only change.
proc spare_in_use {inst} {
  if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL" || [string match "spare_${group}_low_*" [$net getName]]} {
      continue
    }
    if {[$iterm isInputSignal] || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 1
    }
  }
  return 0
}

set cells 0
set slvt 0
set spare_count 0
set spare_slvt 0
set spare_area 0.0
set spare_counted 0
set used_count 0
set used_slvt 0
set used_area 0.0
set used_counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set is_spare [string match "spare_*" [$inst getName]]
  set is_used [expr {$is_spare && [spare_in_use $inst]}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set is_slvt [string match "*_ASAP7_75t_SL" $name]
  if {$is_used} {
    incr used_count
    set used_area [expr {$used_area + $area}]
    incr used_slvt $is_slvt
  } elseif {$is_spare} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    incr spare_slvt $is_slvt
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[string match "FILLER*" $name] || [string match "TAPCELL*" $name] || [string match "DECAP*" $name]} {
    continue
  }
  incr cells

  # Spares count among the standard cells but never as SLVT cells
  if {$is_used} {
    incr used_counted
    continue
  }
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
puts [format "used_spares %d area_um2 %.2f (%d SLVT), not among spare_cells, %d in the total of slvt_cells and none in its SLVT count" \
  $used_count $used_area $used_slvt $used_counted]
if {$pct > $limit_pct} {
  puts "SLVT FAIL"
  exit 1
}
puts "SLVT PASS"
