# Liberty view of one corner from the nominal one of timing_model.tcl, with
# margins on its arcs that keep every port within the database's slack

foreach name {BRG_PLATFORM BRG_CORNER BRG_HANDOFF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(BRG_CORNER)
set handoff $::env(BRG_HANDOFF)
set work [file join $handoff readback]
set lib_path [file join $work model_nominal_$corner.lib]
set netlist [file join $handoff brg.v]
set sdc [file join $handoff constraints brg_func_$corner.sdc]
set reference_path [file join $work reference_func_$corner.txt]
foreach path [list $lib_path $netlist $sdc $reference_path] {
  if {![file exists $path]} {
    puts "HANDOFF FAIL: no file $path"
    exit 1
  }
}
set failures {}

set label HANDOFF
set early_path ""
source [file join [file dirname [info script]] model_wrapper.tcl]

proc port_slack {port side} {
  set value [get_property $port slack_$side]
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return $value
  }
  return none
}

# write_timing_model takes every arc at nominal delay, whatever derates are
# set, and the view then reads better than the database at most ports. A
# setup or hold arc keeps the input's clock latency and data path at nominal
# delay, and the level above derates no check. Each input's checks get the
# difference as a margin, for setup and for hold. A port bounded with
# -ignore_clock_latency on the database gets the clock latency as well.
set margins {}
set file [open $reference_path]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] ne "port"} {
    continue
  }
  set name [lindex $line 1]
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    lappend failures "port $name is missing from the wrapper"
    continue
  }
  foreach side {max min} expected [lrange $line 2 3] {
    set found [port_slack $port $side]
    if {$found eq "none" || $expected eq "none"} {
      if {$found ne $expected} {
        lappend failures "$name $side slack: $found with the nominal view, $expected on the database"
      }
      continue
    }
    if {$found > $expected} {
      dict set margins $name $side [expr {$found - $expected}]
    }
  }
}
close $file

# An output's clock-to-output arc serves setup and hold, and the nominal view
# reads both better than the database (up to 7 and 22 ps at SS on r14). One
# arc can't be later for setup and earlier for hold, so there are two views:
# brg_CORNER.lib for max paths, its arcs later by the setup margin, and
# brg_CORNER_early.lib for min paths (read_liberty -min), its arcs earlier by
# the hold margin. Their checks are alike.
proc shifted {lines tables margin} {
  set table ""
  set result {}
  foreach line $lines {
    regexp {^\s*([a-z_]+)\([^)]*\) \{$} $line -> table
    if {$table in $tables && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> before values after]} {
      set values [join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $margin}] }] ,]
      set line "$before$values$after"
    }
    lappend result $line
  }
  return $result
}

# The level above derates the arcs that carry delay, and so their margins.
set derates {}
set file [open $sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+) -cell_delay$} $line -> kind factor]} {
    dict set derates $kind $factor
  }
}
close $file
if {[dict size $derates] != 2} {
  puts "HANDOFF FAIL: no global early and late cell derates in $sdc"
  exit 1
}

set file [open $lib_path]
set lines [split [read $file] \n]
close $file
set pin ""
set changed {}
set text {}
set early_text {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin] || ![regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
    lappend text $line
    lappend early_text $line
    continue
  }
  set group [list $line]
  while {[lindex $group end] ne "$indent\}" && $index < [llength $lines] - 1} {
    lappend group [lindex $lines [incr index]]
  }
  if {![regexp {timing_type : ([a-z_]+);} [join $group \n] -> type]} {
    lappend failures "a timing group of $pin has no timing_type"
    set type ""
  }
  set constraints {rise_constraint fall_constraint}
  set delays {cell_rise cell_fall}
  set early_group {}
  switch -regexp -- $type {
    {^(setup|recovery)_} {
      if {[dict exists $margins $pin max]} {
        set group [shifted $group $constraints [dict get $margins $pin max]]
        dict set changed $pin max 1
      }
    }
    {^(hold|removal)_} {
      if {[dict exists $margins $pin min]} {
        set group [shifted $group $constraints [dict get $margins $pin min]]
        dict set changed $pin min 1
      }
    }
    {^(rising|falling)_edge$} {
      if {[dict exists $margins $pin]} {
        set late [expr {[dict exists $margins $pin max] ? [dict get $margins $pin max] / [dict get $derates late] : 0.0}]
        set early [expr {[dict exists $margins $pin min] ? [dict get $margins $pin min] / [dict get $derates early] : 0.0}]
        set early_group [shifted $group $delays -$early]
        set group [shifted $group $delays $late]
        dict set changed $pin max 1
        dict set changed $pin min 1
      }
    }
  }
  lappend text {*}$group
  lappend early_text {*}[expr {[llength $early_group] ? $early_group : $group}]
}
set largest {0 ""}
dict for {name sides} $margins {
  puts "margin $name [get_property [get_ports $name] direction] $sides"
  dict for {side margin} $sides {
    if {![dict exists $changed $name $side]} {
      lappend failures [format "%s needs %.2f ps on its %s arcs, but the view has none" $name $margin $side]
    }
    if {$margin > [lindex $largest 0]} {
      set largest [list $margin "$name $side"]
    }
  }
}

foreach failure $failures {
  puts "- $failure"
}
if {[llength $failures]} {
  puts "HANDOFF FAIL: no margins for the view at $corner"
  exit 1
}
set path [file join $handoff brg_$corner.lib]
set text [join $text \n]
regsub -line {^  comment\s*: "";$} $text "  comment : \"max paths; brg_${corner}_early.lib serves min paths\";" text
set file [open $path w]
puts -nonewline $file $text
close $file
set early_path [file join $handoff brg_${corner}_early.lib]
set early_text [join $early_text \n]
set library "library (brg_$corner)"
if {[string first $library $early_text] != 0} {
  puts "HANDOFF FAIL: $lib_path does not begin with $library"
  exit 1
}
set early_text "library (brg_${corner}_early)[string range $early_text [string length $library] end]"
set note "comment : \"min paths; brg_$corner.lib serves max paths\";"
if {[regsub -line {^  comment\s*: "";$} $early_text "  $note" early_text] != 1} {
  puts "HANDOFF FAIL: no library comment in $lib_path"
  exit 1
}
set file [open $early_path w]
puts -nonewline $file $early_text
close $file
puts [format "wrote %s and %s with margins on the arcs of %d ports, the largest %.2f ps (%s)" \
  $path [file tail $early_path] [dict size $margins] {*}$largest]
