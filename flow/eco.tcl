# Timing ECO on the routed database, one set of constraints a round
#   BRG_ECO_IN, BRG_ECO_OUT: databases in RESULTS_DIR
#   BRG_ECO_MODE: func (flow constraints: slew, setup, hold) or scan (scan_mode
#   1 with scan_en free, as for shift and capture: hold)
#   BRG_ECO_STRIP: signal wires off at the end, for a new route
#
# The repairs are judged on the extracted wires of the routed database. The
# last round strips the signal wires, and the flow routes the repaired
# netlist again from global routing. A detailed route of the touched nets
# over the kept wires rerouted every net on top of the old ones (639,212
# violations in its first pass on r05, 566,207 at 30% of it on r08).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(BRG_ECO_IN).odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# read_db applies no dont-use list, and without one the resizer took
# HB1xp67 delay cells as repeaters on long nets (r08)
set_dont_use $::env(DONT_USE_CELLS)

# In shift, OpenSTA passes no clock through a gate whose SE is held high,
# so the scan round frees scan_en to reach the registers behind the gates.
set mode $::env(BRG_ECO_MODE)
set ::clock_tree_built 1
if {$mode eq "scan"} {
  source [file join $::env(BRG_ROOT) constraints brg_scan_free.sdc]
} else {
  source $::env(BRG_SDC_FILE)
}

# extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(BRG_ECO_IN).spef
read_spef -corner slow $::env(RESULTS_DIR)/$::env(BRG_ECO_IN).spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(BRG_ECO_IN).spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# delay chains sized on estimates, trimmed on the extracted tree
if {$mode eq "func" && [info exists ::env(BRG_CLOCK_LIMIT)]} {
  source [file join $::env(BRG_FLOW_DIR) clock_trim.tcl]
}

# repair
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# The margins cover the longer wires that some repaired nets get when they
# are routed again.
set margins [list -slew_margin $::env(BRG_ECO_MARGIN) -cap_margin $::env(BRG_ECO_MARGIN)]
if {$mode eq "func"} {
  repair_design {*}$margins
  repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
}

# The HB* delay cells are freed for hold repair only, as the resizer would
# take them for buffers elsewhere. Hold buffers can land at the far end of a
# long net, so slew and capacitance are repaired again after them.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(BRG_ECO_HOLD_MARGIN)
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_design {*}$margins
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(BRG_ECO_HOLD_MARGIN)
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# Only new and resized cells move: the rest are locked while legalising.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_connect
report_worst_slack -max
report_worst_slack -min
if {[info exists ::env(BRG_ECO_STRIP)] && $::env(BRG_ECO_STRIP)} {
  set stripped 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  utl::info FLW 872 "Signal wires removed from $stripped nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(BRG_ECO_OUT).odb
