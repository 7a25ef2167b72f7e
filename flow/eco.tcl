# Timing ECO on the routed database, one set of constraints a session
#   BRG_ECO_IN, BRG_ECO_OUT: databases in RESULTS_DIR
#   BRG_ECO_MODE: func (flow constraints: slew, setup, hold) or scan (scan_mode
#   1 with scan_en free, as for shift and capture: hold)
#   BRG_ECO_TRIM: trim the delay chains first (flow/clock_trim.tcl)
#   BRG_ECO_SIZE: size the clock buffers without a trim (flow/clock_size.tcl)
#   BRG_ECO_SETUP: repair setup as well as slew, capacitance and hold
#
# The repairs are judged on the extracted wires of the routed database. Each
# session keeps the global router's guides current for the nets it changes
# (global_route -start_incremental / -end_incremental), and every net that
# is new, lost or gained a pin, meets a new, resized or moved cell, or
# touches one or its pin access on M1, V1 or M2 loses its wires. flow/eco_route.tcl then routes those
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
}

# Sinks can read early in the first session. The base's SPEF gives no
# parasitics to a net named after an instance (clock_entry_core and the
# clock_delay_* nets until flow/eco_names.tcl renames them), and the nets
# that the trim merges lose theirs. On r21's base the entry net alone hid
# 13.7 ps from every core_clk sink. So a fix round sizes again, without a
# trim, on the final extraction.
if {$mode eq "func" && ([eco_flag BRG_ECO_TRIM] || [eco_flag BRG_ECO_SIZE])} {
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
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  lappend changed_insts $inst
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

# Kept wires touching a changed cell
# A kept net is routed again when one of its M1, V1 or M2 shapes comes
# within the layer's spacing of a signal pin or obstruction of a changed
# cell on the same layer, or when its V1 or M2 shapes come that close to
# one of the cell's M1 signal pins. ASAP7 cells draw their pins and inner
# wiring on M1, with M2 and V1 only in a few pins (D, SI and SE of the scan
# flops) and obstructions, so a kept wire clear of those shapes and of the
# space above the M1 pins can neither short the cell nor block its pin
# access. The router does not move a kept wire: in r17's trial without the
# second clause, kept M2 wires over the M1 pins of new hold and wire
# buffers left 20 shorts with the pins' V1 vias.
proc eco_nets_touching {block insts skip} {
  set bin 2000
  set grid [dict create]
  foreach inst $insts {
    set master [$inst getMaster]
    set boxes [$master getObstructions]
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          lappend boxes {*}[$mpin getGeometry]
          lappend pins {*}[$mpin getGeometry]
        }
      }
    }
    lassign [$inst getOrigin] ox oy
    set orient [$inst getOrient]
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M1 V1 M2}} {
        continue
      }
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      switch $orient {
        R0 {}
        MX {lassign [list [expr {-$y2}] [expr {-$y1}]] y1 y2}
        MY {lassign [list [expr {-$x2}] [expr {-$x1}]] x1 x2}
        R180 {
          lassign [list [expr {-$x2}] [expr {-$x1}]] x1 x2
          lassign [list [expr {-$y2}] [expr {-$y1}]] y1 y2
        }
        default {
          utl::error FLW 895 "ECO: [$inst getName] is placed $orient"
        }
      }
      set targets [list $layer]
      if {[$layer getName] eq "M1" && $box in $pins} {
        set tech [$layer getTech]
        lappend targets [$tech findLayer V1] [$tech findLayer M2]
      }
      foreach target $targets {
        set space [$target getSpacing]
        set rect [list [expr {$ox + $x1 - $space}] [expr {$oy + $y1 - $space}] \
          [expr {$ox + $x2 + $space}] [expr {$oy + $y2 + $space}]]
        lassign $rect lx ly hx hy
        for {set i [expr {$lx / $bin}]} {$i <= $hx / $bin} {incr i} {
          for {set j [expr {$ly / $bin}]} {$j <= $hy / $bin} {incr j} {
            dict lappend grid "[$target getName],$i,$j" $rect
          }
        }
      }
    }
  }

  # shapes of every kept wire, vias by their layers
  set vias [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    set hit 0
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set rects {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set name [$via getName]
          if {![dict exists $vias $name]} {
            set bbox [$via getBBox]
            set parts {}
            foreach box [$via getBoxes] {
              set layer [[$box getTechLayer] getName]
              if {$layer in {M1 V1 M2}} {
                lappend parts [list $layer [expr {[$box xMin] - [$bbox xMin]}] \
                  [expr {[$box yMin] - [$bbox yMin]}] [expr {[$box xMax] - [$bbox xMin]}] \
                  [expr {[$box yMax] - [$bbox yMin]}]]
              }
            }
            dict set vias $name $parts
          }
          set dx [$shape xMin]
          set dy [$shape yMin]
          foreach box [dict get $vias $name] {
            lassign $box layer x1 y1 x2 y2
            lappend rects [list $layer [expr {$dx + $x1}] [expr {$dy + $y1}] \
              [expr {$dx + $x2}] [expr {$dy + $y2}]]
          }
        } else {
          set layer [[$shape getTechLayer] getName]
          if {$layer in {M1 M2}} {
            lappend rects [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
        foreach rect $rects {
          lassign $rect layer lx ly hx hy
          for {set i [expr {$lx / $bin}]} {$i <= $hx / $bin && !$hit} {incr i} {
            for {set j [expr {$ly / $bin}]} {$j <= $hy / $bin && !$hit} {incr j} {
              if {![dict exists $grid "$layer,$i,$j"]} {
                continue
              }
              foreach box [dict get $grid "$layer,$i,$j"] {
                lassign $box x1 y1 x2 y2
                if {$hx > $x1 && $lx < $x2 && $hy > $y1 && $ly < $y2} {
                  set hit 1
                  break
                }
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set over 0
foreach name [eco_nets_touching $block $changed_insts $changed] {
  dict set changed $name 1
  incr over
}
utl::info FLW 892 "ECO $mode: $over more nets touch a changed cell or its pin access on M1, V1 or M2"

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
