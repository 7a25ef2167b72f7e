# brg implementation flow: scan_mode = 0, scan_en free (ps, fF)

# The functional constraints, with scan_en left free so that the flow sees
# the scan paths and repairs their hold.

set ::brg_flow_constraints 1
if {[info exists ::env(BRG_ROOT)]} {
  source [file join $::env(BRG_ROOT) constraints brg_func.sdc]
} else {
  source constraints/brg_func.sdc
}

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan ports
set scan_clock [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay -max 4000 {*}$scan_clock $scan_inputs
set_input_delay -min 0 {*}$scan_clock $scan_inputs
set_output_delay -max 4000 {*}$scan_clock [get_ports {scan_out[*]}]
set_output_delay -min 0 {*}$scan_clock [get_ports {scan_out[*]}]

# With scan_mode low, scan_clk reaches no register here, so paths between the
# scan ports and the registers would be timed between unrelated clocks. Bound
# them by the shift period instead. Their shift-mode hold is timed at sign-off.
set_max_delay 10000 -ignore_clock_latency -from $scan_inputs
# shift-mode hold of scan inputs is signed off against scan_clk
set_false_path -hold -from $scan_inputs
set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# shift-mode hold of scan outputs is signed off against scan_clk
set_false_path -hold -to [get_ports {scan_out[*]}]
