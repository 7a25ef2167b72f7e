# The Liberty view in lib_path as one cell under a wrapper with the ports of
# netlist, timed against the port budgets of the func constraints in sdc.
# Needs corner, netlist, lib_path, early_path (the min-side view, or empty),
# sdc, work, label and failures.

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
  puts "$label FAIL: no module brg header in $netlist"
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
if {$early_path eq ""} {
  read_liberty $lib_path
} else {
  read_liberty -max $lib_path
  read_liberty -min $early_path
}
read_verilog $wrapper_path
link_design brg_top

# Port budgets: clocks, port delays, the board model, the derates and the
# exceptions on ports, but nothing on pins or cells inside the block. The
# global derates reach the view's clock-to-output arcs here, as at the level
# above, but no setup or hold arc.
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
