# brg functional mode: scan_mode = 0, scan_en = 0 (ps, fF)

# core clock
create_clock -name core_clk -period 900 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# pixel clock
create_clock -name pix_clk -period 13468 [get_ports pix_clk]
set_clock_uncertainty -setup 400 [get_clocks pix_clk]
set_clock_uncertainty -hold 10 [get_clocks pix_clk]

# DSI host clock
create_clock -name dsi_clk -period 8000 [get_ports dsi_clk]
set_clock_uncertainty -setup 240 [get_clocks dsi_clk]
set_clock_uncertainty -hold 10 [get_clocks dsi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Each brg_clock_mux passes its functional clock while scan_mode is low.
set_case_analysis 0 [get_ports scan_mode]

# The flow leaves scan_en free so that the scan paths get their hold repair
# (brg_flow.sdc). An ICG whose SE is held high passes no clock edge in OpenSTA.
if {![info exists ::brg_flow_constraints]} {
  # functional mode holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
}

# Board model: every input, clocks included, is driven by a BUFx4 (drive 4),
# and every output drives 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the
# tree is built.
source /opt/signoff/sdc.tcl

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their cells carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]

# pixel port, west edge
set pixel_inputs [get_ports {pixel_valid pixel_data[*] pixel_sof pixel_eol pixel_cfg}]
set pixel_clock [at_mean_arrival pix_clk]
set_input_delay -max 6100 {*}$pixel_clock $pixel_inputs
set_input_delay -min 150 {*}$pixel_clock $pixel_inputs

# DSI word port, east edge
set dsi_clock [at_mean_arrival dsi_clk]
set_input_delay -max 4000 {*}$dsi_clock [get_ports dsi_word_ready]
set_input_delay -min 100 {*}$dsi_clock [get_ports dsi_word_ready]
set dsi_outputs [get_ports {dsi_word_data[*] dsi_word_valid dsi_word_last dsi_word_bytes[*]}]
set_output_delay -max 4000 {*}$dsi_clock $dsi_outputs
set_output_delay -min -100 {*}$dsi_clock $dsi_outputs

# interrupt, north edge
set core_clock [at_mean_arrival core_clk]
set irq_outputs [get_ports {irq irq_cause[*]}]
set_output_delay -max 405 {*}$core_clock $irq_outputs
set_output_delay -min 0 {*}$core_clock $irq_outputs

# Scan ports carry data only in shift, where brg_shift.sdc times them
# against scan_clk. Here the inputs are bounded like asynchronous ones, and
# the zero delays only give their paths a clock.
if {![info exists ::brg_flow_constraints]} {
  set_input_delay 0 -clock core_clk [get_ports {scan_in[*]}]
  # scan inputs reach only scan inputs of flops, deselected in this mode
  set_max_delay 900 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  # no functional data, so no hold requirement
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_output_delay 0 -clock core_clk [get_ports {scan_out[*]}]
  # scan outputs carry no functional data
  set_false_path -to [get_ports {scan_out[*]}]
}

# Asynchronous inputs. Each goes only to the first stage of its synchroniser,
# so the bound is one destination period and hold is not checked. The zero
# input delay against the destination clock only gives the path a start;
# the maximum delay replaces the setup check.

# panel tearing effect into core_clk
set_input_delay 0 -clock core_clk [get_ports te_in]
set_max_delay 900 -ignore_clock_latency -from [get_ports te_in]
# te_in is asynchronous
set_false_path -hold -from [get_ports te_in]

# core reset pin
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 900 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous
set_false_path -hold -from [get_ports core_rst_n]

# pixel reset pin
set_input_delay 0 -clock pix_clk [get_ports pix_rst_n]
set_max_delay 13468 -ignore_clock_latency -from [get_ports pix_rst_n]
# pix_rst_n is asynchronous
set_false_path -hold -from [get_ports pix_rst_n]

# DSI reset pin
set_input_delay 0 -clock dsi_clk [get_ports dsi_rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports dsi_rst_n]
# dsi_rst_n is asynchronous
set_false_path -hold -from [get_ports dsi_rst_n]

# Clock domain crossings. Each lands on the first stage of a synchroniser,
# except the egress storage, which the DSI side reads only after the Gray
# write pointer that exposes a word has crossed. A Gray pointer is read right
# only while the skew between its bits is under the time between two of its
# steps, and a request must not overtake the pointer that it releases, so
# every pointer and handshake crossing is bounded by no more than its source
# period. We use 900 ps both ways: out of core_clk the egress write pointer
# can step every cycle, and into core_clk one capture period is shorter still.
set ingress_sync [get_pins {u_ingress*_sync*meta_q*/D}]
set egress_sync [get_pins {u_egress*_sync*meta_q*/D}]

# ingress FIFO write pointer and flush handshake, pix_clk to core_clk
set_max_delay 900 -ignore_clock_latency -from [get_clocks pix_clk] -to $ingress_sync
# synchronised in core_clk
set_false_path -hold -from [get_clocks pix_clk] -to $ingress_sync

# ingress FIFO read pointer and flush handshake, core_clk to pix_clk
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to $ingress_sync
# synchronised in pix_clk
set_false_path -hold -from [get_clocks core_clk] -to $ingress_sync

# egress FIFO write pointer and flush request, core_clk to dsi_clk
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to $egress_sync
# synchronised in dsi_clk
set_false_path -hold -from [get_clocks core_clk] -to $egress_sync

# egress FIFO read pointer, flush acknowledge and band-done report, dsi_clk to core_clk
set_max_delay 900 -ignore_clock_latency -from [get_clocks dsi_clk] -to $egress_sync
# synchronised in core_clk
set_false_path -hold -from [get_clocks dsi_clk] -to $egress_sync

# egress FIFO storage, written in core_clk and read into dsi_clk registers.
# A word is written a core cycle before its pointer moves, and the DSI side
# reads it at least two dsi_clk cycles after the pointer reaches its
# synchroniser, so one dsi_clk period is a safe bound.
set egress_storage [get_cells {u_egress*storage_q*}]
set_max_delay 8000 -ignore_clock_latency -from $egress_storage -to [get_clocks dsi_clk]
# each word is stable for a core cycle before its write pointer moves
set_false_path -hold -from $egress_storage -to [get_clocks dsi_clk]

# A lockup latch hands a scan chain from one clock domain to the next. OpenSTA
# times that path even with scan_en low, though it carries data only in
# shift, where one scan_clk drives both sides and the latch gives half a
# period of hold margin. The latches exist once the chains are stitched.
set lockup_latches [get_cells -quiet {scan_lockup_*}]
if {[llength $lockup_latches]} {
  # shift-only hand-over between clock domains
  set_max_delay 5000 -ignore_clock_latency -from $lockup_latches
  # held by the latch's half period in shift
  set_false_path -hold -from $lockup_latches
}
