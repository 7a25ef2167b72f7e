# Timing ECO on the routed database, one set of constraints a round
#   BRG_ECO_IN, BRG_ECO_OUT: databases in RESULTS_DIR
#   BRG_ECO_MODE: func (flow constraints: slew, setup, hold) or scan
#   (scan_mode 1 with scan_en free, as for shift and capture: hold)

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(BRG_ECO_IN).odb
source $::env(LAYER_PARASITICS_FILE)

# In shift, OpenSTA passes no clock through a gate whose SE is held high,
# so the scan round frees scan_en to reach the registers behind the gates.
set mode $::env(BRG_ECO_MODE)
set ::clock_tree_built 1
if {$mode eq "scan"} {
  source [file join $::env(BRG_ROOT) constraints brg_scan_free.sdc]
} else {
  source $::env(BRG_SDC_FILE)
}
set block [ord::get_db_block]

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

# nets and cells before the repair
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
remove_fillers
set pins_before [net_pins $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
global_route -start_incremental
if {$mode eq "func"} {
  repair_design
  repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
}
# The HB* delay cells are freed for hold repair only, as the resizer would
# take them for buffers elsewhere.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(BRG_ECO_HOLD_MARGIN)
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# Only new and resized cells move: the rest are locked while legalising.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed, moved or were resized are rerouted.
set pins_after [net_pins $block]
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 871 "ECO $mode: [dict size $moved] cells new, moved or resized, $rerouted nets to reroute"
global_route -end_incremental

# route, fill, supplies
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_${mode}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# timing after the repair, on fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(BRG_ECO_OUT).spef
read_spef -corner slow $::env(RESULTS_DIR)/$::env(BRG_ECO_OUT).spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(BRG_ECO_OUT).spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/$::env(BRG_ECO_OUT).odb
