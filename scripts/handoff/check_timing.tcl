# Read-back of the hand-off netlist, SPEF and constraints in OpenSTA. WNS is
# held to the sign-off report (BRG_WNS_FROM=signoff, figures in
# BRG_SIGNOFF_FIGURES) or, for a mode that sign-off does not time, to the
# project's own session on the database (BRG_WNS_FROM=database). Port slacks
# are held to that session (readback/reference_MODE_CORNER.txt).

foreach name {BRG_PLATFORM BRG_CORNER BRG_MODE BRG_HANDOFF BRG_WNS_FROM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF_TIMING FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(BRG_CORNER)
set mode $::env(BRG_MODE)
set handoff $::env(BRG_HANDOFF)
set wns_from $::env(BRG_WNS_FROM)
set tolerance [expr {[info exists ::env(BRG_TOLERANCE)] ? $::env(BRG_TOLERANCE) : 2.0}]
set netlist [file join $handoff brg.v]
set spef [file join $handoff brg_$corner.spef]
set sdc [file join $handoff constraints brg_${mode}_$corner.sdc]
set reference_path [file join $handoff readback reference_${mode}_$corner.txt]
set paths [list $netlist $spef $sdc $reference_path]
switch $wns_from {
  signoff {
    if {![info exists ::env(BRG_SIGNOFF_FIGURES)] || $::env(BRG_SIGNOFF_FIGURES) eq ""} {
      puts "HANDOFF_TIMING FAIL: BRG_SIGNOFF_FIGURES is not set"
      exit 1
    }
    lappend paths $::env(BRG_SIGNOFF_FIGURES)
  }
  database {}
  default {
    puts "HANDOFF_TIMING FAIL: BRG_WNS_FROM is $wns_from, not signoff or database"
    exit 1
  }
}
foreach path $paths {
  if {![file exists $path]} {
    puts "HANDOFF_TIMING FAIL: no file $path"
    exit 1
  }
}
set failures {}

# The constraints stand alone: nothing sourced, no helper of the project, and
# a written reason beside every exception.
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_disable_timing set_clock_groups set_clock_sense set_sense}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*source\s|at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/} $line]} {
    lappend failures "line [expr {$index + 1}] of $sdc needs a file or helper outside the hand-off: $line"
  }
  if {[lindex [split [string trim $line]] 0] in $exceptions} {
    set above [string trim [lindex $lines [expr {$index - 1}]]]
    set below [string trim [lindex $lines [expr {$index + 1}]]]
    if {[string index $above 0] ne "#" && [string index $below 0] ne "#"} {
      lappend failures "line [expr {$index + 1}] of $sdc has no reason beside it: $line"
    }
  }
}

# design
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $netlist
link_design brg
read_spef $spef

# Every line must be read, and every object in it found.
sta::redirect_string_begin
set status [catch {read_sdc -echo $sdc} message]
set log [sta::redirect_string_end]
puts $log
if {$status} {
  lappend failures "$sdc was not read: $message"
}
foreach line [split $log \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend failures "reading $sdc: $line"
  }
}

# project figures
set file [open $reference_path]
set reference {}
foreach line [split [read $file] \n] {
  switch [lindex $line 0] {
    setup - hold { dict set reference [lindex $line 0] [lindex $line 1] }
    port { dict set reference port [lindex $line 1] [lrange $line 2 3] }
  }
}
close $file
foreach key {setup hold port} {
  if {![dict exists $reference $key]} {
    lappend failures "$reference_path has no $key figures"
    dict set reference $key [expr {$key eq "port" ? {} : "none"}]
  }
}

# WNS to meet: the sign-off report's, or the database session's
if {$wns_from eq "signoff"} {
  set wns_source "the sign-off report"
  set file [open $::env(BRG_SIGNOFF_FIGURES)]
  set wns_figures {}
  foreach line [split [read $file] \n] {
    if {[llength $line] == 4 && [lrange $line 1 2] eq [list $mode $corner]} {
      dict set wns_figures [lindex $line 0] [lindex $line 3]
    }
  }
  close $file
  foreach side {setup hold} {
    if {![dict exists $wns_figures $side] || ![string is double -strict [dict get $wns_figures $side]]} {
      lappend failures "$::env(BRG_SIGNOFF_FIGURES) has no $side figure for $mode $corner"
      dict set wns_figures $side none
    }
  }
} else {
  set wns_source "the database"
  set wns_figures [dict filter $reference key setup hold]
  puts "$mode is no sign-off mode, so its WNS is held to the project's session on the database"
}

proc port_slack {port side} {
  set value [get_property $port slack_$side]
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.2f $value]
  }
  return none
}

# A figure may read up to tolerance worse than the one it is held to, and up
# to better (the tolerance unless given) better.
proc compare {label expected found tolerance {better ""} {source "the database"}} {
  upvar failures failures
  if {$better eq ""} {
    set better $tolerance
  }
  if {$expected eq "none" || $found eq "none"} {
    if {$expected ne $found} {
      lappend failures "$label: $found here, $expected on $source"
    }
    return 0.0
  }
  set difference [expr {$found - $expected}]
  if {$difference > $better || -$difference > $tolerance} {
    lappend failures [format "%s: %.2f here, %.2f on %s (%+.2f ps)" $label $found $expected $source $difference]
  }
  return $difference
}

# The hand-off must never time better than sign-off, so WNS may be 1 ps
# better at most.
set setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set setup_difference [compare "setup WNS" [dict get $wns_figures setup] $setup $tolerance 1.0 $wns_source]
set hold_difference [compare "hold WNS" [dict get $wns_figures hold] $hold $tolerance 1.0 $wns_source]

set worst 0.0
set worst_port ""
set count 0
dict for {name figures} [dict get $reference port] {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    lappend failures "port $name is missing from the netlist"
    continue
  }
  foreach side {max min} expected $figures {
    set difference [compare "$name $side slack" $expected [port_slack $port $side] $tolerance]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_port "$name $side"
    }
  }
  incr count
}

puts [format "%s %s: setup WNS %s ps (%+.2f against %s), hold WNS %s ps (%+.2f); %d ports, largest port difference from the database %+.2f ps (%s)" \
  $mode $corner $setup $setup_difference $wns_source $hold $hold_difference $count $worst $worst_port]
foreach failure $failures {
  puts "- $failure"
}
if {[llength $failures]} {
  puts "HANDOFF_TIMING FAIL ($mode $corner)"
  exit 1
}
puts "HANDOFF_TIMING PASS ($mode $corner)"
