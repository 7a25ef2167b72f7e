# Timing ECO on the routed database, one set of constraints a session
#   BRG_ECO_IN, BRG_ECO_OUT: databases in RESULTS_DIR
#   BRG_ECO_MODE: func (flow constraints: slew, setup, hold) or scan (scan_mode
#   1 with scan_en free, as for shift and capture: hold)
#   BRG_ECO_TRIM: trim the delay chains first (flow/clock_trim.tcl)
#   BRG_ECO_SETUP: repair setup as well as slew, capacitance and hold
#
# The repairs are judged on the extracted wires of the routed database. Each
# session keeps the global router's guides current for the nets it changes
# (global_route -start_incremental / -end_incremental), and every net that
# is new, lost or gained a pin, meets a new, resized or moved cell, or runs
# over one on M1 to M3 loses its wires. flow/eco_route.tcl then routes those
# nets in a session of its own and keeps every other wire. Routing every net
# again after each repair (r08, r09) lengthened other nets in the SRAM
# channels: 57, then 36 slew misses at SS in r09.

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
# Both sessions size for slew after their hold repairs: in the first fix
# round of a trial at commit fac221f, the scan session's hold buffer on a
# scan-in path left a flop driving 92 um of wire (321.8 ps at SS), which
# only the next round found.
eco_size_for_slew $block
report_worst_slack -min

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
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

# Kept wires over a changed cell on M1 to M3 are routed again too. In r14's
# last round a kept M2 wire ran over the D and SI pins of a resized flop, and
# the router, which does not move a kept wire, left two shorts there.
proc eco_nets_over {block boxes} {
  set bin 10000
  set grid [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        dict lappend grid "$i,$j" $box
      }
    }
  }
  # decoder opcodes: 0 to 3 start a path, 4 and 5 are points, 12 ends
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set last {}
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == 12} {
        break
      } elseif {$op <= 3} {
        set last {}
        continue
      } elseif {$op != 4 && $op != 5} {
        continue
      }
      set point [$decoder getPoint]
      if {$last eq ""} {
        set last $point
      }
      if {[[$decoder getLayer] getName] in {M1 M2 M3}} {
        lassign $last px py
        lassign $point x y
        set lx [expr {min($px, $x)}]
        set hx [expr {max($px, $x)}]
        set ly [expr {min($py, $y)}]
        set hy [expr {max($py, $y)}]
        for {set i [expr {$lx / $bin}]} {$i <= $hx / $bin && !$hit} {incr i} {
          for {set j [expr {$ly / $bin}]} {$j <= $hy / $bin && !$hit} {incr j} {
            if {![dict exists $grid "$i,$j"]} {
              continue
            }
            foreach box [dict get $grid "$i,$j"] {
              lassign $box x1 y1 x2 y2
              if {$hx >= $x1 && $lx <= $x2 && $hy >= $y1 && $ly <= $y2} {
                set hit 1
                break
              }
            }
          }
        }
      }
      set last $point
    }
    if {$hit} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set over 0
foreach name [eco_nets_over $block $boxes] {
  if {![dict exists $changed $name]} {
    dict set changed $name 1
    incr over
  }
}
utl::info FLW 892 "ECO $mode: $over more nets run over a changed cell on M1 to M3"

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

orfs_write_db $::env(RESULTS_DIR)/$::env(BRG_ECO_OUT).odb
