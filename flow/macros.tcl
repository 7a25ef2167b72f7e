# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macro x is kept on a 0.432 um grid (sites, M3 and M5 tracks), macro y on a
# 2.16 um grid (rows and M4 tracks, so the M4 pins stay on track).
set x_grid 0.432
set y_grid 2.16

proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 831 "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

# The 256x256 macros stand in one row on the core's south edge as four
# facing pairs: MY (pins east), channel, R0 (pins west). The channel holds
# both macros' registers. Pairs stand back to back.
set pairs {
  {*sig_bank0*   *sig_bank1*}
  {*band0_bank0* *band1_bank0*}
  {*band0_bank1* *band1_bank1*}
  {*band0_bank2* *band1_bank2*}
}
set ram fakeram7_256x256
set ram_master [[ord::get_db] findMaster $ram]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set channel [expr {($core_right - $core_left - 8 * $ram_width) / 4.0}]

# Narrow the channel until the east macro fits after snapping.
while {1} {
  set row {}
  set x $core_left
  foreach pair $pairs {
    lassign $pair west east
    set x [snap $x $x_grid]
    lappend row [list [find_macro $ram $west] $x MY]
    set x [snap [expr {$x + $ram_width + $channel}] $x_grid]
    lappend row [list [find_macro $ram $east] $x R0]
    set x [expr {$x + $ram_width}]
  }
  if {$x <= $core_right + 1e-6} {
    break
  }
  set channel [expr {$channel - $x_grid}]
}
set east_gap [expr {$core_right - $x}]
foreach entry $row {
  lassign $entry inst x orient
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orient -exact
}
utl::info FLW 832 [format "Macro row: channels %.3f um, east gap %.3f um." $channel $east_gap]

# ingress FIFO macros, west end of the logic strip, pins facing the pixel port
set fifo fakeregfile_64x64
set fifo_master [[ord::get_db] findMaster $fifo]
set fifo_width [expr {double([$fifo_master getWidth]) / $dbu}]
set fifo_height [expr {double([$fifo_master getHeight]) / $dbu}]
set strip_bottom [expr {$core_bottom + $ram_height}]
set fifo_y [snap [expr {($strip_bottom + $core_top - $fifo_height) / 2.0}] $y_grid]
set fifo_x [snap [expr {$core_left + 12.0}] $x_grid]
foreach pattern {*u_fifo_ram0* *u_fifo_ram1*} {
  set inst [find_macro $fifo $pattern]
  place_macro -macro_name [$inst getName] -location [list $fifo_x $fifo_y] -orientation R0 -exact
  set fifo_x [snap [expr {$fifo_x + $fifo_width + 10.0}] $x_grid]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
