# Read-back of one corner's Liberty view in OpenSTA: the block as one cell
# under a wrapper, timed against the port budgets of the func constraints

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
set netlist [file join $handoff brg.v]
set sdc [file join $handoff constraints brg_func_$corner.sdc]
set reference_path [file join $handoff readback reference_func_$corner.txt]
foreach path [list $lib_path $netlist $sdc $reference_path] {
  if {![file exists $path]} {
    puts "HANDOFF_MODEL FAIL: no file $path"
    exit 1
  }
}
set failures {}
set work [file join $handoff readback]

# Wrapper with the netlist's own port declarations
set file [open $netlist]
set header ""
set in_ports 1
while {[gets $file line] >= 0} {
  if {$in_ports} {
    set in_ports [expr {![string match *)\;* $line]}]
  } elseif {![regexp {^\s*((input|output|inout)\s.*)?$} $line]} {
    break
  }
  append header $line \n
}
close $file
if {![regexp {module brg \(([^;]*)\);(.*)$} $header -> port_list declarations]} {
  puts "HANDOFF_MODEL FAIL: no module brg header in $netlist"
  exit 1
}
set ports [lmap port [split $port_list ,] { string trim $port }]
set wrapper "module brg_top ([join $ports {, }]);$declarations\n"
append wrapper " brg u_brg ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);\nendmodule\n"
set wrapper_path [file join $work model_top.v]
set file [open $wrapper_path w]
puts $file $wrapper
close $file

# The kit is read for the board's driving cell.
source [file join [file dirname [info script]] libraries.tcl]
read_liberty $lib_path
read_verilog $wrapper_path
link_design brg_top

# Port budgets: clocks, port delays, the board model, the derates and the
# exceptions on ports, but nothing on pins or cells inside the block.
# write_timing_model leaves the derates out of the view, so the global ones
# are applied to the cell here, as the level above would. They reach the
# clock-to-output arcs only: setup and hold arcs stay nominal, and an input
# reads up to 5% of its clock latency and data path better than on the
# netlist (29 ps at SS on the development database), hence the wide tolerance.
set file [open $sdc]
set kept {}
foreach line [split [read $file] \n] {
  set command [lindex [split $line] 0]
  if {$command in {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_driving_cell set_timing_derate
        set_load set_input_delay set_output_delay set_max_delay set_false_path}
      && ![regexp {get_pins|get_cells|get_lib_cells} $line]} {
    lappend kept $line
  }
}
close $file
set budget_sdc [file join $work model_budget_$corner.sdc]
set file [open $budget_sdc w]
puts $file [join $kept \n]
close $file
sta::redirect_string_begin
set status [catch {read_sdc $budget_sdc} message]
set log [sta::redirect_string_end]
puts $log
if {$status} {
  lappend failures "$budget_sdc was not read: $message"
}
foreach line [split $log \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend failures "reading $budget_sdc: $line"
  }
}

# project figures of the budget ports
set file [open $reference_path]
set budget {}
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "port" && [lindex $line 4] eq "budget"} {
    dict set budget [lindex $line 1] [lrange $line 2 3]
  }
}
close $file
if {![dict size $budget]} {
  lappend failures "$reference_path names no budget port"
}

proc port_slack {port side} {
  set value [get_property $port slack_$side]
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.2f $value]
  }
  return none
}

set worst 0.0
set worst_port ""
set least ""
foreach {name figures} $budget {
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
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s slack: %.2f with the model, %.2f on the database (%+.2f ps)" \
        $name $side $found $expected $difference]
    }
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_port "$name $side"
    }
    if {$least eq "" || $found < [lindex $least 0]} {
      set least [list $found "$name $side"]
    }
  }
}

puts [format "model %s: %d budget ports, least slack %s ps (%s), largest difference from the database %+.2f ps (%s)" \
  $corner [dict size $budget] [lindex $least 0] [lindex $least 1] $worst $worst_port]
foreach failure $failures {
  puts "- $failure"
}
if {[llength $failures]} {
  puts "HANDOFF_MODEL FAIL ($corner)"
  exit 1
}
puts "HANDOFF_MODEL PASS ($corner)"
