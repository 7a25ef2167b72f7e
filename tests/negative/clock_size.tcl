# FLW-0888 of flow/clock_size.tcl on a one-flop design with no core_clk sink
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
define_corners slow
read_liberty -corner slow $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty -corner slow $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set netlist $::env(BRG_NEGATIVE_DIR)/one_flop.v
set file [open $netlist w]
puts $file "module one_flop (input core_clk, input other_clk, input d, output q);
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(core_clk), .D(d), .QN(q));
endmodule"
close $file
read_verilog $netlist
link_design one_flop

# No sizing steps, so that a session which gets past the guard ends at once.
# The step reads arrivals before it updates timing, as the ECO session has
# reported slack by then, so every case here reports it first.
set ::env(BRG_CLOCK_SIZE_TARGET) 300
set ::env(BRG_CLOCK_SIZE_STEPS) 0
set ::env(BRG_CLOCK_SIZE_GAIN) 1
set ::env(BRG_CLOCK_SKEW) 80
set script $::env(BRG_ROOT)/flow/clock_size.tcl
set status 0

# core_clk on the flop's clock pin passes the guard
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_propagated_clock [all_clocks]
report_worst_slack -max
if {[catch {source $script} message]} {
  puts "NEGATIVE FAIL: clock sizing stops with core_clk on the flop ($message)"
  set status 1
}

# no clock at all
delete_clock [get_clocks core_clk]
report_worst_slack -max
if {[catch {source $script} message] && [string match "*FLW-0888*" $message]} {
  puts "NEGATIVE PASS: FLW-0888 with no clock defined"
} else {
  puts "NEGATIVE FAIL: no FLW-0888 with no clock defined ($message)"
  set status 1
}

# core_clk on an input that reaches no clock pin
create_clock -name core_clk -period 1000 [get_ports other_clk]
set_propagated_clock [all_clocks]
report_worst_slack -max
if {[catch {source $script} message] && [string match "*FLW-0888*" $message]} {
  puts "NEGATIVE PASS: FLW-0888 with core_clk at no sink"
} else {
  puts "NEGATIVE FAIL: no FLW-0888 with core_clk at no sink ($message)"
  set status 1
}
exit $status
