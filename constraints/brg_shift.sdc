# brg scan shift: scan_mode = 1, scan_en = 1 (ps, fF)

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every brg_clock_mux passes scan_clk, so one clock drives all three trees.
set_case_analysis 1 [get_ports scan_mode]
# shift holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# Board model: every input, clocks included, is driven by a BUFx4 (drive 4),
# and every output drives 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their cells carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]

# every port against the tester's scan_clk
set scan_clock [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay -max 4000 {*}$scan_clock $inputs
set_input_delay -min 0 {*}$scan_clock $inputs
set_output_delay -max 4000 {*}$scan_clock [all_outputs]
set_output_delay -min 0 {*}$scan_clock [all_outputs]

# Synchroniser first stages. OpenSTA times their D inputs in shift too,
# although scan_en deselects D, and the launching flops now sit on another
# domain's tree: a dsi or pix flop launches a few hundred ps before a core
# flop is clocked, so hold would fail on a path that carries no data.
set first_stages [get_pins {*_sync*meta_q*/D}]
# D is deselected while scan_en is high
set_false_path -hold -to $first_stages
# The proof is scripts/first_stage_scan_enable.tcl, which traces SE of every first stage back to scan_en.

# The reset pins and te_in feed only synchroniser first stages, which shift
# deselects, so they stay asynchronous here too: bounded by one scan_clk
# period, with hold cut above.
set asynchronous_inputs [get_ports {te_in core_rst_n pix_rst_n dsi_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from $asynchronous_inputs
