# Router checker markers on a routed database
# Env: BRG_ODB, BRG_MARKERS_OUT, optional BRG_MARKERS_BOX (DBU),
# BRG_MARKERS_LAYERS, BRG_MARKERS_CLOCK_LAYERS (as M2-M7), BRG_MARKERS_GCELL (DBU)

proc fail {message} {
  puts "MARKERS FAIL: $message"
  exit 1
}

proc setting {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return ""
}

foreach name {BRG_ODB BRG_MARKERS_OUT} {
  if {[setting $name] eq ""} {
    fail "$name is not set"
  }
}
set odb_path $::env(BRG_ODB)
set report $::env(BRG_MARKERS_OUT)
if {![file isfile $odb_path]} {
  fail "no database $odb_path"
}
file delete -force $report $report.csv

read_db $odb_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $odb_path"
}
set unit [$block getDbUnitsPerMicron]

# checker set-up
set signal_layers [setting BRG_MARKERS_LAYERS]
set clock_layers [setting BRG_MARKERS_CLOCK_LAYERS]
if {$signal_layers ne ""} {
  set_routing_layers -signal $signal_layers
}
if {$clock_layers ne ""} {
  set_routing_layers -clock $clock_layers
}

# The checker works in tiles of seven gcells, so a new gcell step moves
# every tile edge. Only the session's copy of the grid changes.
set grid [$block getGCellGrid]
set gcell [setting BRG_MARKERS_GCELL]
if {$gcell ne ""} {
  if {![string is integer -strict $gcell] || $gcell <= 0} {
    fail "BRG_MARKERS_GCELL is not a step in DBU: $gcell"
  }
  set die [$block getDieArea]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $gcell}] $gcell
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $gcell}] $gcell
}
set lines_x [$grid getGridX]
if {[llength $lines_x] < 2} {
  fail "no gcell grid in $odb_path"
}
set step [expr {[lindex $lines_x 1] - [lindex $lines_x 0]}]
set origin_x [lindex $lines_x 0]
set origin_y [lindex [$grid getGridY] 0]

# check
set box [setting BRG_MARKERS_BOX]
if {$box eq ""} {
  set box {0 0 0 0}
}
if {[llength $box] != 4} {
  fail "BRG_MARKERS_BOX is not four numbers: $box"
}
puts "MARKERS: $odb_path, layers [expr {$signal_layers eq "" ? "as stored" : $signal_layers}], clock [expr {$clock_layers eq "" ? "as stored" : $clock_layers}], gcell $step DBU, box $box"
drt::check_drc -output_file $report -box $box
if {![file isfile $report]} {
  fail "the checker wrote no report $report"
}

# Distance from a span to the nearest margin edge of the checker's tiles
# Tiles are seven gcells with a 2 um margin. Neither figure is documented
# for the router. Both were read from r15's marker positions.
set tile [expr {7 * $step}]
set margin [expr {2 * $unit}]
proc edge_distance {low high origin} {
  global tile margin
  set best ""
  set first [expr {int(floor(($low - $origin) / double($tile))) - 1}]
  set last [expr {int(floor(($high - $origin) / double($tile))) + 2}]
  for {set k $first} {$k <= $last} {incr k} {
    foreach line [list [expr {$origin + $k * $tile - $margin}] [expr {$origin + $k * $tile + $margin}]] {
      if {$line >= $low && $line <= $high} {
        set distance 0
      } else {
        set distance [expr {min(abs($low - $line), abs($high - $line))}]
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $line]
      }
    }
  }
  return $best
}

# read the report
set number {(-?[0-9]+(?:\.[0-9]+)?)}
set box_pattern "^\\s*bbox = \\(\\s*$number,\\s*$number\\)\\s*-\\s*\\(\\s*$number,\\s*$number\\)\\s+on Layer\\s+(\\S+)\\s*$"
set markers {}
set state type
set line_number 0
set file [open $report]
while {[gets $file line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  switch $state {
    type {
      if {![regexp {^violation type:\s*(.+?)\s*$} $line -> type]} {
        fail "$report line $line_number, expected a violation type: $line"
      }
      set state srcs
    }
    srcs {
      if {![regexp {^\s*srcs:\s*(.*?)\s*$} $line -> sources]} {
        fail "$report line $line_number, expected the sources: $line"
      }
      set state bbox
    }
    bbox {
      if {![regexp $box_pattern $line -> x1 y1 x2 y2 layer]} {
        fail "$report line $line_number, expected a box and layer: $line"
      }
      lappend markers [list $type $layer $x1 $y1 $x2 $y2 $sources]
      set state type
    }
  }
}
close $file
if {$state ne "type"} {
  fail "$report ends inside a marker"
}

# one line a marker, with its distance to a tile margin edge
set table [open $report.csv w]
puts $table "type,layer,x1,y1,x2,y2,edge_axis,edge_um,distance_um,sources"
set counts [dict create]
set on_edge 0
foreach marker $markers {
  lassign $marker type layer x1 y1 x2 y2 sources
  lassign [edge_distance [expr {$x1 * $unit}] [expr {$x2 * $unit}] $origin_x] distance_x line_x
  lassign [edge_distance [expr {$y1 * $unit}] [expr {$y2 * $unit}] $origin_y] distance_y line_y
  if {$distance_x <= $distance_y} {
    set edge [list x $line_x $distance_x]
  } else {
    set edge [list y $line_y $distance_y]
  }
  lassign $edge axis line distance
  if {$distance <= 0.05 * $unit} {
    incr on_edge
  }
  dict incr counts "$type $layer"
  puts $table [format "%s,%s,%.4f,%.4f,%.4f,%.4f,%s,%.3f,%.4f,%s" $type $layer $x1 $y1 $x2 $y2 \
    $axis [expr {$line / double($unit)}] [expr {$distance / double($unit)}] $sources]
}
close $table

# summary
foreach key [lsort [dict keys $counts]] {
  puts [format "MARKERS: %-34s %4d" $key [dict get $counts $key]]
}
puts "MARKERS: [llength $markers] in all, $on_edge within 0.05 um of a tile margin edge (tile [expr {$tile / double($unit)}] um, margin 2 um)"
