# After the clock tree

# port delays against the built tree
set ::clock_tree_built 1
source $::env(BRG_SDC_FILE)
estimate_parasitics -placement

# latest rising clock arrival at a pin at SS, in ps
proc clock_arrival {pin_name} {
  sta::worst_slack_cmd max
  set latest ""
  set paths [[lindex [[sta::find_pin $pin_name] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# clock mux output above a clock net, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match AO22* $master]} {
      return [$net getName]
    }
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ungated nets of a tree: net -> name of its driver's output pin
proc ungated_nets {root} {
  set found [dict create $root ""]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        dict set found [$output getNet] "[$inst getName]/Y"
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

# SRAM clock pins on their own leaf buffers
#
# Each pin gets a buffer on the ungated tree of its domain, on the net whose
# arrival plus the buffer's delay comes closest to the median arrival of the
# macro's channel registers (those one inverter or buffer from its inputs),
# counting 0.6 ps for each um from the pin. A second pass corrects with the delay
# each buffer then shows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_buffer_master [[ord::get_db] findMaster [lindex $::env(BRG_CTS_BUFFERS) 0]]
set macro_buffers {}
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name port root_name
  set macro [$block findInst $inst_name]
  set pin [$macro findITerm $port]
  set root [$block findNet $root_name]

  set registers 0
  set times {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    for {set step 0} {$step < 3 && $driver ne "NULL"} {incr step} {
      set inst [$driver getInst]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
        if {[clock_root [$clock_pin getNet]] eq $root_name} {
          incr registers
          lappend times [clock_arrival "[$inst getName]/CLK"]
        }
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set driver [[$input getNet] getFirstOutput]
    }
  }
  set times [lsort -real [lsearch -all -inline -not $times ""]]
  if {[llength $times] == 0} {
    utl::error FLW 861 "$inst_name/$port: no clock arrival at its $registers channel registers on $root_name"
  }
  set target [lindex $times [expr {[llength $times] / 2}]]

  lassign [$pin getAvgXY] ok pin_x pin_y
  set candidates {}
  dict for {net output} [ungated_nets $root] {
    if {$output eq ""} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set arrival [clock_arrival $output]
    if {$arrival ne ""} {
      lappend candidates [list $net $arrival $distance]
    }
  }

  incr index
  set buffer [odb::dbInst_create $block $macro_buffer_master "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  $buffer setLocation [expr {$pin_x - 2 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  $pin connect $net
  dict set macro_buffers $buffer [list $pin $target $candidates]
}

foreach {pass buffer_delay} {1 30.0 2 ""} {
  dict for {buffer entry} $macro_buffers {
    lassign $entry pin target candidates
    set input [$buffer findITerm A]
    set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set delay $buffer_delay
    if {$delay eq ""} {
      set arrival [clock_arrival $pin_name]
      if {abs($arrival - $target) <= 10.0} {
        continue
      }
      set delay [expr {$arrival - [clock_arrival "[[[[$input getNet] getFirstOutput] getInst] getName]/Y"]}]
    }
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival distance
      set cost [expr {abs($arrival + $delay - $target) + 0.6 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $best
  }
  estimate_parasitics -placement
}

dict for {buffer entry} $macro_buffers {
  lassign $entry pin target
  set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  utl::info FLW 862 [format "%s on %s: %.1f ps, channel registers %.1f ps" $pin_name \
    [[[$buffer findITerm A] getNet] getName] [clock_arrival $pin_name] $target]
}

if {[info exists ::env(BRG_CLOCK_WINDOW)]} {
  source [file join $::env(BRG_FLOW_DIR) clock_balance.tcl]
}

source [file join $::env(BRG_ROOT) scripts clock_tree_report.tcl]

repair_timing_helper -setup

# The HB* delay cells are freed for hold repair only, as the resizer would
# take them for buffers elsewhere.
if {[info exists ::env(BRG_REPAIR_HOLD)] && $::env(BRG_REPAIR_HOLD)} {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  repair_timing_helper -hold
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
}

# hold buffers at the far end of a long net
repair_design_helper

# Trunk: the core tree's nets above its leaves, double spacing on M6 and M7.
# Assigned after repair, since repair_timing can stop on ODB-0445 with rules
# on clock nets. The width stays at the minimum because the deck forbids
# wrong-way segments at an even multiple of it (M6.W.3 and M7.W.3 in r05).
create_ndr -name clock_trunk -spacing {M6 0.064 M7 0.064} -width {M6 0.032 M7 0.032}
set trunk 0
dict for {net output} [ungated_nets [$block findNet core_clock]] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
utl::info FLW 863 "Trunk nets under clock_trunk: $trunk"

detailed_placement
global_connect
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach clock {core_clk pix_clk dsi_clk} {
  report_checks -path_delay min -corner fast -to [get_clocks $clock] -format end
}
report_checks -path_delay max -corner slow -format end
