# Slew repair by driver sizing on the extracted wires, sourced by
# flow/eco.tcl in its func session.
#
# repair_design counts the slew misses that the extracted wires show, but
# plans each repair on its own estimate of the net, which is shorter than
# the routed wire: in r13 it found place4131/A (337.5 ps at SS),
# u_dsi_clock_mux.u_mux/B2 (320.8 ps) and _30583_/A2 (320.4 ps) in two
# rounds and changed none of them. Here the static timer itself, on the
# extracted wires, names every pin over BRG_ECO_SLEW_TARGET (ps), and the
# driver of each is swapped for the next larger cell of the same function
# and threshold voltage, until no pin is over the target or
# BRG_ECO_SLEW_STEPS steps have run. A driver that has no larger cell gets
# a buffer in front of the pins that are over the target, placed at the
# first of them. The target lies under the libraries' 320 ps so that the
# short new wire at each resized or new cell does not bring the pin back
# over the limit.
#
# The design's max_transition is set to the target only while the
# violators are listed, and set back to the libraries' 320 ps after; every
# library of the platform has 'default_max_transition : 320' at SS, TT
# and FF, so the design-level value then changes no check.

proc eco_slew_violators {target limit} {
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set count [sta::max_slew_violation_count]
  set_max_transition $limit [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)\s*$} $line -> name slew]} {
      lappend pins [list $name $slew]
    } elseif {[string match "*VIOLATED*" $line]} {
      utl::error FLW 884 "ECO slew: unparsed line in the slew report: $line"
    }
  }
  # The report names each pin once per corner at most.
  set names [lsort -unique [lmap entry $pins {lindex $entry 0}]]
  if {$count > 0 && [llength $names] == 0} {
    utl::error FLW 885 "ECO slew: the timer counts $count slew violations, the report names none"
  }
  return $pins
}

# Ports of a library cell with their functions, to compare cells
proc eco_slew_ports {lib_cell} {
  set ports {}
  set iterator [$lib_cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    lappend ports [list [get_name $port] [$port function]]
  }
  $iterator finish
  return [lsort $ports]
}

# The larger cells of the same family (the name before its drive
# strength), threshold voltage, ports and functions, that may be used,
# smallest first
proc eco_larger_cells {cell} {
  set ref [get_property $cell ref_name]
  set pattern {^(.+?)x(\d+p\d+|\d+|p\d+)(f|DC)?_ASAP7_75t_(R|L|SL)$}
  if {![regexp $pattern $ref -> family - - vt]} {
    return {}
  }
  set lib_cell [lindex [get_lib_cells -quiet */$ref] 0]
  if {$lib_cell eq ""} {
    return {}
  }
  set area [get_property $lib_cell area]
  set ports [eco_slew_ports $lib_cell]
  set larger {}
  foreach other [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $other]
    if {![regexp $pattern $name -> other_family] || $other_family ne $family
        || [get_property $other dont_use] || [eco_slew_ports $other] ne $ports} {
      continue
    }
    set other_area [get_property $other area]
    if {$other_area > $area} {
      lappend larger [list $name $other_area]
    }
  }
  return [lmap entry [lsort -real -index 1 $larger] {lindex $entry 0}]
}

proc eco_slew_larger {cell} {
  return [lindex [eco_larger_cells $cell] 0]
}

proc eco_size_for_slew {block} {
  set target $::env(BRG_ECO_SLEW_TARGET)
  set limit 320
  set resized 0
  set buffered 0
  for {set step 1} {$step <= $::env(BRG_ECO_SLEW_STEPS)} {incr step} {
    set pins [eco_slew_violators $target $limit]
    if {[llength $pins] == 0} {
      break
    }
    # the drivers of the pins over the target, and those pins by driver
    set loads [dict create]
    foreach entry $pins {
      set name [lindex $entry 0]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        # a port of the block: its driver is outside
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} {
        continue
      }
      set driver [get_full_name [lindex $drivers 0]]
      if {$driver ne $name} {
        dict lappend loads $driver $name
      } elseif {![dict exists $loads $driver]} {
        dict set loads $driver {}
      }
    }
    utl::info FLW 886 "ECO slew step $step: [llength $pins] pins over $target ps, [dict size $loads] drivers"
    if {[dict size $loads] == 0} {
      break
    }
    dict for {driver names} $loads {
      set inst [get_cells -of_objects [get_pins $driver]]
      set larger [eco_slew_larger $inst]
      if {$larger ne ""} {
        replace_cell [get_full_name $inst] $larger
        incr resized
        continue
      }
      set names [lsort -unique $names]
      if {[llength $names] == 0} {
        continue
      }
      set first [$block findITerm [lindex $names 0]]
      if {$first eq "NULL"} {
        continue
      }
      lassign [$first getAvgXY] found x y
      set unit [$block getDbUnitsPerMicron]
      incr buffered
      insert_buffer -buffer_cell $::env(BRG_ECO_SLEW_BUFFER) -load_pins [get_pins $names] \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name eco_slew_buf_$buffered -net_name eco_slew_net_$buffered
    }
  }
  set left [llength [eco_slew_violators $target $limit]]
  utl::info FLW 887 "ECO slew: $resized drivers resized, $buffered buffers inserted; $left pins over $target ps left"
}
