# Read-back of one corner's Liberty view in OpenSTA: the block as one cell
# under a wrapper, timed against the port budgets of the func constraints,
# each port's slack held to the database's

foreach name {BRG_PLATFORM BRG_CORNER BRG_HANDOFF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF_MODEL FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(BRG_CORNER)
set handoff $::env(BRG_HANDOFF)
set tolerance [expr {[info exists ::env(BRG_MODEL_TOLERANCE)] ? $::env(BRG_MODEL_TOLERANCE) : 40.0}]
set lib_path [file join $handoff brg_$corner.lib]
set early_path [file join $handoff brg_${corner}_early.lib]
set netlist [file join $handoff brg.v]
set sdc [file join $handoff constraints brg_func_$corner.sdc]
set reference_path [file join $handoff readback reference_func_$corner.txt]
foreach path [list $lib_path $early_path $netlist $sdc $reference_path] {
  if {![file exists $path]} {
    puts "HANDOFF_MODEL FAIL: no file $path"
    exit 1
  }
}
set failures {}
set work [file join $handoff readback]

set label HANDOFF_MODEL
source [file join [file dirname [info script]] model_wrapper.tcl]

# project figures of every port
set file [open $reference_path]
set expected_slacks {}
set budget_count 0
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "port"} {
    dict set expected_slacks [lindex $line 1] [lrange $line 2 3]
    incr budget_count [expr {[lindex $line 4] eq "budget"}]
  }
}
close $file
if {!$budget_count} {
  lappend failures "$reference_path names no budget port"
}

proc port_slack {port side} {
  set value [get_property $port slack_$side]
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.2f $value]
  }
  return none
}

# A port may read up to the tolerance worse than on the database, and never
# more than 1 ps better.
set better 1.0
set most_better {-1e9 ""}
set most_worse {1e9 ""}
set least ""
foreach {name figures} $expected_slacks {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    lappend failures "port $name is missing from the wrapper"
    continue
  }
  foreach side {max min} expected $figures {
    set found [port_slack $port $side]
    if {$found eq "none" || $expected eq "none"} {
      if {$found ne $expected} {
        lappend failures "$name $side slack: $found with the model, $expected on the database"
      }
      continue
    }
    if {$found < 0} {
      lappend failures "$name $side slack: $found ps with the model misses the budget"
    }
    set difference [expr {$found - $expected}]
    if {$difference > $better} {
      lappend failures [format "%s %s slack: %.2f with the model, %.2f on the database (%+.2f ps better)" \
        $name $side $found $expected $difference]
    } elseif {-$difference > $tolerance} {
      lappend failures [format "%s %s slack: %.2f with the model, %.2f on the database (%+.2f ps)" \
        $name $side $found $expected $difference]
    }
    if {$difference > [lindex $most_better 0]} {
      set most_better [list $difference "$name $side"]
    }
    if {$difference < [lindex $most_worse 0]} {
      set most_worse [list $difference "$name $side"]
    }
    if {$least eq "" || $found < [lindex $least 0]} {
      set least [list $found "$name $side"]
    }
  }
}

puts [format "model %s: %d ports (%d budget), least slack %s ps (%s), difference from the database from %+.2f ps (%s) to %+.2f ps (%s)" \
  $corner [dict size $expected_slacks] $budget_count [lindex $least 0] [lindex $least 1] \
  [lindex $most_worse 0] [lindex $most_worse 1] [lindex $most_better 0] [lindex $most_better 1]]
foreach failure $failures {
  puts "- $failure"
}
if {[llength $failures]} {
  puts "HANDOFF_MODEL FAIL ($corner)"
  exit 1
}
puts "HANDOFF_MODEL PASS ($corner)"
