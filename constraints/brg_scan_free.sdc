# brg scan test with scan_en free: scan_mode = 1 only (ps, fF)

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every brg_clock_mux passes scan_clk, so one clock drives all three trees.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free, so both shift (scan_en 1) and capture (scan_en 0)
# paths are timed, and the clock gates pass edges to the registers behind
# them. With scan_en held at 1 OpenSTA passes no edge through an ICG.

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

# Synchroniser first stages. In shift, scan_en deselects D, and in capture
# the launching flop may sit on another domain's tree, whose leaves come 100
# to 190 ps ahead of core_clk's at SS. A core_clk first stage fed from a
# pix_clk or dsi_clk flop can then take the new value in the same capture
# pulse, so ATPG masks the first stages that capture from another domain
# (integration notes, Scan) and hold to them is not checked.
set first_stages [get_pins {*_sync*meta_q*/D}]
# shift: D deselected; capture: masked by ATPG
set_false_path -hold -to $first_stages
