# Release 1.2 functional ECO on release 1.1's routed database
#   BRG_ECO_IN, BRG_ECO_OUT: databases in RESULTS_DIR
#   BRG_ECO1_STEP: edit (the patch from eco/eco1/cones.py, BRG_ECO1_PATCH)
#   or repair (setup, hold and slew on the extracted wires, BRG_ECO_MODE func
#   or scan as in flow/eco.tcl)
#
# Only new and resized cells move, and only the nets whose pins changed,
# the nets of new, resized or moved cells, and kept nets whose wires cross
# a new cell on M1 to M3 lose their wires. flow/eco_route.tcl then routes
# them with every other wire kept.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(BRG_ECO_IN).odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set step $::env(BRG_ECO1_STEP)
set_dont_use $::env(DONT_USE_CELLS)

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
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc new_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

global_route -start_incremental
remove_fillers
set pins_before [net_pins $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

if {$step eq "edit"} {
  package require json
  set file [open $::env(BRG_ECO1_PATCH)]
  set patch [json::json2dict [read $file]]
  close $file

  # Nets: the release's by their driver, new ones under the ECO's prefix.
  # An input port that drives only its port buffer is joined after the
  # buffer, so that the port keeps one load.
  set nets [dict create]
  dict for {key entry} [dict get $patch nets] {
    switch [dict get $entry kind] {
      release {
        set inst [$block findInst [dict get $entry inst]]
        if {$inst eq "NULL"} {
          utl::error FLW 901 "ECO1: the release database has no [dict get $entry inst], which drives $key"
        }
        set net [[$inst findITerm [dict get $entry pin]] getNet]
        if {$net eq "NULL"} {
          utl::error FLW 902 "ECO1: [dict get $entry inst]/[dict get $entry pin] drives no net"
        }
      }
      port {
        set net [[$block findBTerm [dict get $entry name]] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
          set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
      }
      default {
        set net [new_net $block "eco1_$key"]
      }
    }
    dict set nets $key $net
  }

  # new registers, with their outputs; scan and clock pins come below
  dict for {name master_name} [dict get $patch registers] {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    dict for {key entry} [dict get $patch nets] {
      if {[dict get $entry kind] eq "new_register" && [dict get $entry inst] eq $name} {
        [$inst findITerm [dict get $entry pin]] connect [dict get $nets $key]
      }
    }
  }

  # copied cones
  dict for {name cell} [dict get $patch cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
      utl::error FLW 903 "ECO1: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master "eco1_$name"]
    dict for {pin key} [dict get $cell pins] {
      [$inst findITerm $pin] connect [dict get $nets $key]
    }
  }

  # endpoints onto the new cones
  set old_nets {}
  foreach endpoint [dict get $patch endpoints] {
    set inst [$block findInst [dict get $endpoint inst]]
    if {$inst eq "NULL"} {
      utl::error FLW 904 "ECO1: no endpoint [dict get $endpoint inst]"
    }
    set iterm [$inst findITerm [dict get $endpoint pin]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend old_nets $old
      $iterm disconnect
    }
    $iterm connect [dict get $nets [dict get $endpoint net]]
  }

  # Dead logic: cells whose outputs no longer reach a load, back from the
  # endpoints' old nets, hold buffers of those paths included
  set removed {}
  set queue {}
  foreach net $old_nets {
    lappend queue [$net getName]
  }
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [[$iterm getNet] getName]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  utl::info FLW 905 "ECO1: [dict size [dict get $patch cells]] cells copied, [dict size [dict get $patch registers]] registers added, [llength $removed] dead cells removed"
  set file [open $::env(RESULTS_DIR)/eco1_removed.txt w]
  puts $file [join [lsort $removed] "\n"]
  close $file

  # first places: the mean of each new cell's placed neighbours' pins
  set new_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      lappend new_insts $inst
    }
  }
  for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_insts {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
            continue
          }
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }

  # The new register joins the leaf of the core tree that clocks the
  # other status registers, and is scanned on SE and SI below.
  set reference [$block findInst {u_status.irq_cause\[0\]$_SDFF_PN0_}]
  if {$reference eq "NULL"} {
    utl::error FLW 906 "ECO1: no u_status.irq_cause\[0\] register to take the clock leaf from"
  }
  set leaf [[$reference findITerm CLK] getNet]
  dict for {name master_name} [dict get $patch registers] {
    [[$block findInst $name] findITerm CLK] connect $leaf
  }
  source [file join $::env(BRG_ROOT) eco eco1 scan_insert.tcl]
  dict for {name master_name} [dict get $patch registers] {
    eco1_scan_insert $block [$block findInst $name]
  }
} elseif {$step eq "repair"} {
  # The release's repairs, less repair_design, whose margins would resize
  # drivers far from the patch that meet their limits (it found four such
  # nets on release 1.1's final database). Only paths that break their
  # limits are changed.
  set ::clock_tree_built 1
  if {$::env(BRG_ECO_MODE) eq "scan"} {
    source [file join $::env(BRG_ROOT) constraints brg_scan_free.sdc]
  } else {
    source $::env(BRG_SDC_FILE)
  }
  read_spef -corner slow $::env(RESULTS_DIR)/$::env(BRG_ECO_IN).spef
  read_spef -corner fast $::env(RESULTS_DIR)/$::env(BRG_ECO_IN).spef
  report_worst_slack -max
  report_worst_slack -min
  source [file join $::env(BRG_FLOW_DIR) eco_slew.tcl]
  if {$::env(BRG_ECO_MODE) eq "func"} {
    repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
  }
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin $::env(BRG_ECO_HOLD_MARGIN)
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  eco_size_for_slew $block
  report_worst_slack -max
  report_worst_slack -min

  # new cells under the ECO's prefix, so that the frozen check can name them
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      $inst rename "eco1_[$::env(BRG_ECO_MODE)]_[$inst getName]"
    }
  }
} else {
  utl::error FLW 907 "ECO1: BRG_ECO1_STEP is '$step', not edit or repair"
}

# Legalise with every unchanged cell locked
set locked {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same [expr {[dict exists $cells_before $name]
    && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]}]
  if {$same && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  } elseif {!$same} {
    lappend moved $inst
  }
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
global_route -end_incremental

# nets to route again
set pins_after [net_pins $block]
set changed [dict create]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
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

# Kept wires that cross a changed cell on M1 to M3
set near_x1 1e12
set near_y1 1e12
set near_x2 -1e12
set near_y2 -1e12
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  set near_x1 [expr {min($near_x1, $x1)}]
  set near_y1 [expr {min($near_y1, $y1)}]
  set near_x2 [expr {max($near_x2, $x2)}]
  set near_y2 [expr {max($near_y2, $y2)}]
}
set decoder [odb::dbWireDecoder]
set over 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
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
    lassign $last px py
    lassign $point x y
    set lx [expr {min($px, $x)}]
    set hx [expr {max($px, $x)}]
    set ly [expr {min($py, $y)}]
    set hy [expr {max($py, $y)}]
    set last $point
    if {$hx < $near_x1 || $lx > $near_x2 || $hy < $near_y1 || $ly > $near_y2
        || [[$decoder getLayer] getName] ni {M1 M2 M3}} {
      continue
    }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$hx >= $x1 && $lx <= $x2 && $hy >= $y1 && $ly <= $y2} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    dict set changed [$net getName] 1
    incr over
  }
}

# Nets whose own wires break a spacing rule in the release (the router
# checker's markers), routed again with the patch
if {$step eq "edit" && [info exists ::env(BRG_ECO1_REROUTE)] && $::env(BRG_ECO1_REROUTE) ne ""} {
  set file [open $::env(BRG_ECO1_REROUTE)]
  foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 909 "ECO1: no net $name of $::env(BRG_ECO1_REROUTE)"
    }
    dict set changed $name 1
  }
  close $file
}

set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 908 "ECO1 $step: [llength $moved] cells new or resized, [dict size $changed] nets changed ($over kept nets over a changed cell), $destroyed of them lost their wires"
set file [open $::env(RESULTS_DIR)/eco1_$step[expr {$step eq "repair" ? "_$::env(BRG_ECO_MODE)" : ""}]_nets.txt w]
puts $file $destroyed
close $file

global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(BRG_ECO_OUT).odb
