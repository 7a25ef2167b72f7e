# Pins from the edge lists in flow/pins/

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

proc read_pin_list {edge} {
  set file [open [file join $::env(BRG_FLOW_DIR) pins $edge.txt]]
  set names {}
  foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $file
  return $names
}

# Spread names evenly over [low, high] on a track grid.
proc spread_on_tracks {count low high offset pitch} {
  set positions {}
  set step [expr {($high - $low) / max($count - 1, 1)}]
  for {set i 0} {$i < $count} {incr i} {
    set place [expr {$low + $i * $step}]
    lappend positions [expr {$offset + $pitch * round(($place - $offset) / $pitch)}]
  }
  return $positions
}

# West and east pins stand on M4 beside the logic strip, above the macro
# row, and their lists run north to south. North pins stand on M5 along the
# whole edge, their list running west to east.
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
  }
}
set strip_bottom [expr {$core_bottom + $macro_height + 4.0}]
set strip_top [expr {$die_top - 4.0}]

set edges {west east north}
set placed {}
foreach edge $edges {
  set names [read_pin_list $edge]
  set count [llength $names]
  switch $edge {
    west {
      set ys [lreverse [spread_on_tracks $count $strip_bottom $strip_top 0.012 0.048]]
      set locations [lmap y $ys { list $die_left $y }]
      set layer M4
      set size {0.192 0.024}
    }
    east {
      set ys [lreverse [spread_on_tracks $count $strip_bottom $strip_top 0.012 0.048]]
      set locations [lmap y $ys { list $die_right $y }]
      set layer M4
      set size {0.192 0.024}
    }
    north {
      set xs [spread_on_tracks $count [expr {$die_left + 10.0}] [expr {$die_right - 10.0}] 0.012 0.048]
      set locations [lmap x $xs { list $x $die_top }]
      set layer M5
      set size {0.024 0.192}
    }
  }
  foreach name $names location $locations {
    if {[$block findBTerm $name] == "NULL"} {
      utl::error FLW 821 "$edge.txt names $name, which is not a port of brg"
    }
    if {[dict exists $placed $name]} {
      utl::error FLW 822 "$name is listed twice"
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict set placed $name $edge
  }
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 823 "ports on no edge list: [join $missing {, }]"
}
utl::info FLW 824 "Placed [dict size $placed] pins from the edge lists."
