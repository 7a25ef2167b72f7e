# After the trial tree

# port delays against the built tree
set ::clock_tree_built 1
source $::env(BRG_SDC_FILE)
estimate_parasitics -placement

source [file join $::env(BRG_ROOT) scripts clock_tree_report.tcl]

repair_timing_helper -setup

# Hold waits for a core tree within its skew budget. On the stock tree (180
# ps of skew at SS) repair stopped at 8,571 hold buffers (RSZ-0060). The HB*
# delay cells are freed for hold repair only, as the resizer would take them
# for buffers elsewhere.
if {[info exists ::env(BRG_REPAIR_HOLD)] && $::env(BRG_REPAIR_HOLD)} {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  repair_timing_helper -hold
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
}

detailed_placement
global_connect
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
