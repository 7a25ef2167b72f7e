# Timing ECO on the routed database, one set of constraints a session
#   BRG_ECO_IN, BRG_ECO_OUT: databases in RESULTS_DIR
#   BRG_ECO_MODE: func (flow constraints: slew, setup, hold) or scan (scan_mode
#   1 with scan_en free, as for shift and capture: hold)
#   BRG_ECO_TRIM: trim the delay chains first (flow/clock_trim.tcl)
#   BRG_ECO_SETUP: repair setup as well as slew, capacitance and hold
#   BRG_ECO_ROUTE: route the nets that lost their wires, keeping all others
#
# The repairs are judged on the extracted wires of the routed database. Each
# session keeps the global router's guides current for the nets it changes
# (global_route -start_incremental / -end_incremental), and every net that
# is new, lost or gained a pin, or meets a new, resized or moved cell loses
# its wires. The session that routes hides the guides of every net that still
# has its wires, so that the detailed router routes only the others, and
# gives the guides back after it. Routing every net again after each repair
# (r08, r09) lengthened other nets in the SRAM channels: 57, then 36 slew
# misses at SS in r09. The detailed router given every net's guides over the
# kept wires routed every net on top of the old ones (566,207 violations at
# 30% of its first pass on r08).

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

# Extracted parasitics at both corners, from a session of its own
# (flow/eco_extract.tcl): extraction here would order the wires that this
# session keeps and writes.
if {![file exists $::env(RESULTS_DIR)/$::env(BRG_ECO_IN).spef]} {
  utl::error FLW 878 "ECO: no $::env(BRG_ECO_IN).spef beside the input database"
}
read_spef -corner slow $::env(RESULTS_DIR)/$::env(BRG_ECO_IN).spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(BRG_ECO_IN).spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

proc eco_flag {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" && $::env($name)}]
}

# pins of each signal net, to find the nets that a repair changed
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The global router loads the guides of the database and reroutes, at the
# end, the nets that the edits made dirty.
global_route -start_incremental

# The pins of every net and the master and place of every cell, before
# any edit, to find what the edits changed
remove_fillers
set pins_before [eco_net_pins $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# delay chains sized on estimates, trimmed on the extracted tree; then the
# buffers of the latest branch sized
source [file join $::env(BRG_FLOW_DIR) eco_slew.tcl]
if {$mode eq "func" && [eco_flag BRG_ECO_TRIM]} {
  source [file join $::env(BRG_FLOW_DIR) clock_trim.tcl]
  source [file join $::env(BRG_FLOW_DIR) clock_size.tcl]
}

# repair
# The margins cover the longer wires that repaired nets get when they are
# routed.
set margins [list -slew_margin $::env(BRG_ECO_MARGIN) -cap_margin $::env(BRG_ECO_MARGIN)]
if {$mode eq "func"} {
  repair_design {*}$margins
  if {[eco_flag BRG_ECO_SETUP]} {
    repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
  }
  eco_size_for_slew $block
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
if {$mode eq "func"} {
  eco_size_for_slew $block
  report_worst_slack -min
}

# Only new and resized cells move: the rest are locked while legalising.
# Resized clock buffers are FIRM, which the legaliser does not move (a
# BUFx12f overlapped a flop in a trial): they are PLACED while it runs.
set locked {}
set firm {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same [expr {[dict exists $cells_before $name]
    && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]}]
  if {[$inst getPlacementStatus] eq "PLACED" && $same} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "FIRM" && !$same} {
    $inst setPlacementStatus PLACED
    lappend firm $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $firm {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
global_route -end_incremental

# Nets whose pins changed, and nets of new, resized or moved cells, lose
# their wires.
set pins_after [eco_net_pins $block]
set changed_cells 0
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed $name 1
  }
}
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 874 "ECO $mode: $changed_cells cells new, resized or moved; [dict size $changed] nets changed, $destroyed of them lost their wires"

global_connect
report_worst_slack -max
report_worst_slack -min

if {[eco_flag BRG_ECO_ROUTE]} {
  # The guides of every net that has its wires are hidden from the router
  # (kept by net name) and given back after it.
  set hidden [dict create]
  proc eco_hide_guides {block hidden_var} {
    upvar $hidden_var hidden
    set to_route 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      if {[$net getWire] eq "NULL"} {
        if {[llength [$net getGuides]] > 0} {
          incr to_route
        }
        continue
      }
      set guides {}
      foreach guide [$net getGuides] {
        set guides [linsert $guides 0 [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
          [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]]
      }
      if {[llength $guides] > 0} {
        dict set hidden [$net getName] $guides
        $net clearGuides
      }
    }
    return $to_route
  }
  proc eco_give_guides {block hidden_var name} {
    upvar $hidden_var hidden
    set net [$block findNet $name]
    foreach guide [dict get $hidden $name] {
      lassign $guide layer via_layer box congested jumper to_term
      set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
      if {$jumper} {
        $new setIsJumper 1
      }
      if {$to_term} {
        $new setIsConnectedToTerm 1
      }
    }
    dict unset hidden $name
  }
  # violations in a router report: signal nets named, and boxes in microns
  proc eco_report {path} {
    set nets [dict create]
    set boxes {}
    set count 0
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr count
      }
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source [regexp -all -inline {net:\S+} $sources] {
          set name [string range $source 4 end]
          if {$name ni {VDD VSS}} {
            dict set nets $name 1
          }
        }
      }
      if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        lappend boxes [list $x1 $y1 $x2 $y2]
      }
    }
    close $file
    if {[llength $boxes] != $count} {
      utl::error FLW 883 "ECO route: $count violations but [llength $boxes] boxes in $path"
    }
    return [list $count [dict keys $nets] $boxes]
  }
  # signal nets of every cell within the halo of a box
  proc eco_nets_near {block boxes halo} {
    set unit [$block getDbUnitsPerMicron]
    set nets [dict create]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set lx [expr {round(($x1 - $halo) * $unit)}]
      set ly [expr {round(($y1 - $halo) * $unit)}]
      set ux [expr {round(($x2 + $halo) * $unit)}]
      set uy [expr {round(($y2 + $halo) * $unit)}]
      foreach inst [$block getInsts] {
        set ib [$inst getBBox]
        if {[$ib xMax] < $lx || [$ib xMin] > $ux || [$ib yMax] < $ly || [$ib yMin] > $uy} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] 1
          }
        }
      }
    }
    return [dict keys $nets]
  }

  # The router's first pass gets BRG_ECO_ROUTE_ITER iterations. Where
  # violations are left, the nets that they name and every net of the cells
  # within BRG_ECO_RIPUP_HALO um of them lose their wires (kept nets get
  # their guides back), and the router runs again, up to
  # BRG_ECO_ROUTE_PASSES passes in all. In r11, 19 shorts on M2 between a
  # kept net and a net of a new cell stayed for nine iterations, and again
  # when only the two nets of each were routed again: the cells' other
  # nets held the pin access.
  set droute_args [list -verbose 1 -droute_end_iter $::env(BRG_ECO_ROUTE_ITER)]
  if {[info exists ::env(OR_SEED)]} {
    lappend droute_args -or_seed $::env(OR_SEED)
  }
  set left 0
  for {set pass 1} {$pass <= $::env(BRG_ECO_ROUTE_PASSES)} {incr pass} {
    set to_route [eco_hide_guides $block hidden]
    utl::info FLW 875 "ECO route pass $pass: $to_route nets to route, [dict size $hidden] nets keep their wires"
    set report $::env(REPORTS_DIR)/5_eco_route_drc_$::env(BRG_ECO_OUT)_$pass.rpt
    file delete $report
    detailed_route -output_drc $report {*}$droute_args
    if {![file exists $report]} {
      utl::error FLW 880 "ECO route: the router wrote no report $report"
    }
    lassign [eco_report $report] left named boxes
    set nets [lsort -unique [concat $named [eco_nets_near $block $boxes $::env(BRG_ECO_RIPUP_HALO)]]]
    utl::info FLW 881 "ECO route pass $pass: $left violations, [llength $named] nets named, [llength $nets] with the nets of the cells near them"
    if {$left == 0} {
      break
    }
    if {$pass == $::env(BRG_ECO_ROUTE_PASSES)} {
      break
    }
    # A pass that left as many violations as the one before it ends the
    # passes: in r13 the same 19 markers stood after each of three passes,
    # each a sweep of the whole die (about 25 minutes at 8 threads).
    if {$pass > 1 && $left >= $left_before} {
      utl::info FLW 891 "ECO route pass $pass: no violation removed since pass [expr {$pass - 1}]; no further pass"
      break
    }
    set left_before $left
    # every net named loses its wires: kept nets get their guides back,
    # nets of this pass still have theirs
    set reopened 0
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict exists $hidden $name]} {
        eco_give_guides $block hidden $name
        incr reopened
      }
    }
    utl::info FLW 882 "ECO route pass $pass: [llength $nets] nets are routed again, $reopened of them kept nets"
  }
  foreach name [dict keys $hidden] {
    eco_give_guides $block hidden $name
  }
  if {$left > 0} {
    utl::warn FLW 879 "ECO route: $left router violations left (REPORTS_DIR/[file tail $report]); the sign-off deck judges them"
  }
  # every net with two pins or more has wires
  set open 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      incr open
      utl::warn FLW 876 "ECO route: [$net getName] has no wires"
    }
  }
  if {$open > 0} {
    utl::error FLW 877 "ECO route: $open nets without wires"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
orfs_write_db $::env(RESULTS_DIR)/$::env(BRG_ECO_OUT).odb
