# Worst setup and hold paths into the metal-only change's endpoints, and the
# new register's clock arrival, one corner a session
# Env: BRG_ODB, BRG_SPEF, BRG_CORNER (SS, TT or FF), BRG_ROOT

set corner $::env(BRG_CORNER)
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(BRG_ODB)
read_spef $::env(BRG_SPEF)
set ::clock_tree_built 1
source $::env(BRG_ROOT)/constraints/brg_func.sdc
set_propagated_clock [all_clocks]

# 5% OCV, as sign-off times it
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set endpoints {spare_ingress1_sdfh_0/D spare_ingress1_sdfh_0/SI {u_status.irq_cause\[0\]$_SDFF_PN0_/D}
  {u_ingress.cfg_clear\[1\]$_SDFF_PN0_/SI} {u_ingress.cfg_reject$_SDFF_PN0_/D}}
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  if {[llength $pin] != 1} {
    puts "ECO2_PATHS FAIL: no pin $endpoint"
    exit 1
  }
  foreach delay {max min} {
    set path [find_timing_paths -to $pin -path_delay $delay]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    puts [format "ECO2_PATH %s %s %s slack %.1f ps from %s" $corner $delay $endpoint $slack $start]
  }
}
# clock arrivals: the CLK lines of the capture clock in these reports
foreach endpoint {spare_ingress1_sdfh_0/D {u_status.te_polarity_q$_SDFFE_PN0P_/D} {u_ingress.cfg_clear\[1\]$_SDFF_PN0_/D}} {
  report_checks -to $endpoint -path_delay max -format full_clock_expanded -digits 1
}
