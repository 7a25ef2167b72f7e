# The slew step's guards in flow/eco_slew.tcl, on a one-buffer design with a
# slew report that the step cannot read (FLW-0884) and a timer count that
# the report does not name (FLW-0885)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
set netlist $::env(BRG_NEGATIVE_DIR)/one_buffer.v
set file [open $netlist w]
puts $file "module one_buffer (input a, output y);\n  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(y));\nendmodule"
close $file
read_verilog $netlist
link_design one_buffer
source $::env(BRG_ROOT)/flow/eco_slew.tcl

set status 0

# the timer's own report on a design without violations reads clean
if {[catch {eco_slew_violators 290 320} message]} {
  puts "NEGATIVE FAIL: the step fails on the timer's own report ($message)"
  set status 1
}
rename report_check_types report_check_types_kit

# a violator line in a layout the step does not know
proc report_check_types {args} {
  puts "u_buffer/Y 0.300 (VIOLATED) slew"
}
if {[catch {eco_slew_violators 290 320} message] && [string match "*FLW-0884*" $message]} {
  puts "NEGATIVE PASS: FLW-0884 on an unparsed report line"
} else {
  puts "NEGATIVE FAIL: no FLW-0884 on an unparsed report line ($message)"
  set status 1
}

# violations counted by the timer and none in the report
proc report_check_types {args} {
  puts "max slew"
}
rename sta::max_slew_violation_count sta::max_slew_violation_count_kit
proc sta::max_slew_violation_count {} {
  return 3
}
if {[catch {eco_slew_violators 290 320} message] && [string match "*FLW-0885*" $message]} {
  puts "NEGATIVE PASS: FLW-0885 on a count the report does not name"
} else {
  puts "NEGATIVE FAIL: no FLW-0885 on a count the report does not name ($message)"
  set status 1
}
exit $status
