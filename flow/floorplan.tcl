# Core and die from the scan netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# areas
set macro_area 0.0
set macro_height 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps: an end cap at each end of every row, four more pairs in the rows
# beside the macro row, and one tap per 120 um of row on average.
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] != "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]

# A 2:1 die with the core a margin inside it. The die height is a multiple
# of 2.16 um (8 rows, 45 M4 tracks), so the core edges lie on both grids.
set utilization $::env(BRG_UTILIZATION)
set growth $::env(BRG_GROWTH)
set margin $::env(BRG_CORE_MARGIN)
set grid 2.16
set tap_total 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($macro_area + $growth * $cell_area + $tap_total) / $utilization}]
  set die_width [expr {3.0 * $margin + sqrt($margin * $margin + 2.0 * $core_area)}]
  set die_height [expr {$grid * round($die_width / 2.0 / $grid)}]
  set die_width [expr {2.0 * $die_height}]
  set core_width [expr {$die_width - 2.0 * $margin}]
  set core_height [expr {$die_height - 2.0 * $margin}]
  set rows [expr {round($core_height / $row_height)}]
  set macro_rows [expr {round($macro_height / $row_height)}]
  set tap_total [expr {($rows * (2.0 + $core_width / 120.0) + 8.0 * $macro_rows) * $tap_area}]
}
set planned_height $die_height

# A fixed outline, when the config names one, replaces the planned one
if {[info exists ::env(BRG_DIE_HEIGHT)] && $::env(BRG_DIE_HEIGHT) ne ""} {
  set die_height $::env(BRG_DIE_HEIGHT)
  set die_width [expr {2.0 * $die_height}]
  set core_width [expr {$die_width - 2.0 * $margin}]
  set core_height [expr {$die_height - 2.0 * $margin}]
  set rows [expr {round($core_height / $row_height)}]
  set tap_total [expr {($rows * (2.0 + $core_width / 120.0) + 8.0 * $macro_rows) * $tap_area}]
}
set core_area [expr {$core_width * $core_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

utl::info FLW 812 [format "Macros %.0f um2, scan netlist cells %.0f um2 (x %.2f), taps about %.0f um2." \
  $macro_area $cell_area $growth $tap_total]
utl::info FLW 813 [format "Die %.3f x %.3f um, core %.3f x %.3f um, planned utilisation %.1f%% (the netlist alone gives a die %.3f um high)." \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($macro_area + $growth * $cell_area + $tap_total) / $core_area}] $planned_height]
