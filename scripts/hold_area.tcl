# Hold-buffer and delay-cell area against 10% of standard-cell area, by hold risk
# Usage: openroad -exit -no_init scripts/hold_area.tcl   with BRG_ODB set
# The repair buffers that hold fixing inserts are named hold*; delay cells are the HB* masters.

set db_file $::env(BRG_ODB)
set limit_pct 10.0
if {[info exists ::env(BRG_HOLD_LIMIT_PCT)]} {
  set limit_pct $::env(BRG_HOLD_LIMIT_PCT)
}
if {![file exists $db_file]} {
  puts "HOLD_AREA FAIL: no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A spare is in use once an output drives a load or an input leaves the tie
# nets of its own group (spare_GROUP_low_N), as after a metal-only change.
proc spare_in_use {inst} {
  if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL" || [string match "spare_${group}_low_*" [$net getName]]} {
      continue
    }
    if {[$iterm isInputSignal] || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 1
    }
  }
  return 0
}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set delay_count 0
set hold_cells {}
set spare_count 0
set spare_area 0.0
set spare_core_count 0
set spare_core_area 0.0
set used_count 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  set is_spare [string match "spare_*" [$inst getName]]
  set is_used [expr {$is_spare && [spare_in_use $inst]}]
  if {$is_used} {
    incr used_count
    set used_area [expr {$used_area + $area}]
  } elseif {$is_spare} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  }
  if {$type ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Spare cells stay in the standard-cell area but are never hold cells,
  # even where a spare group holds an HB master.
  if {$is_used} {
    continue
  }
  if {$is_spare} {
    incr spare_core_count
    set spare_core_area [expr {$spare_core_area + $area}]
    continue
  }
  set is_delay [string match "HB*" [$master getName]]
  set is_hold [string match "hold*" [$inst getName]]
  if {$is_delay || $is_hold} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    lappend hold_cells [list $inst $area]
  }
  if {$is_delay} {
    incr delay_count
  }
}

if {$cell_area <= 0.0} {
  puts "HOLD_AREA FAIL: no standard cells in $db_file"
  exit 1
}

# Single-input cells that a hold path passes through. Inverters count,
# because the scan flops' QN outputs are inverted back on most paths.
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|HB|INV)} $name] || [string match hold* [$inst getName]]}]
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  return NULL
}

# Registers, latches, clock gates and macros end a path
proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach pin {CLK clk} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Timing endpoints that a net reaches through buffers and logic:
# {instance pin master} or {port name -}
proc endpoints {net} {
  global endpoint_memo
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[info exists endpoint_memo($key)]} {
    return $endpoint_memo($key)
  }
  set endpoint_memo($key) {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_sequential $inst]} {
      lappend found [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend found {*}[endpoints [$output getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] -]
    }
  }
  set endpoint_memo($key) [lsort -unique $found]
  return $endpoint_memo($key)
}

# The cell that drives a net, looking back through buffers: an instance name or port:NAME
proc source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return "port:[$bterm getName]"
      }
      return ""
    }
    if {![is_buffer $driver]} {
      return [$driver getName]
    }
    set input [signal_pin $driver in]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The clock tree an instance hangs on, named by the clock mux that roots it
proc clock_tree {name} {
  global tree_memo block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return ?
  }
  set clock NULL
  foreach pin {CLK clk wclk} {
    if {[set clock [$inst findITerm $pin]] ne "NULL"} {
      break
    }
  }
  if {$clock eq "NULL"} {
    return ?
  }
  set net [$clock getNet]
  set visited {}
  while {$net ne "NULL"} {
    set key [$net getName]
    if {[info exists tree_memo($key)]} {
      set tree $tree_memo($key)
      break
    }
    lappend visited $key
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set tree ?
      break
    }
    if {[regexp {^u_(core|pix|dsi)_clock_mux} [$driver getName] -> domain]} {
      set tree $domain
      break
    }
    set input NULL
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set input [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      set input [signal_pin $driver in]
    }
    if {$input eq "NULL"} {
      set tree ?
      break
    }
    set net [$input getNet]
  }
  if {$net eq "NULL"} {
    set tree ?
  }
  foreach key $visited {
    set tree_memo($key) $tree
  }
  return $tree
}

# Attribution
# Each hold cell's fan-out is followed through buffers and logic to the
# pins where it ends. The cell goes to the first risk that one of those
# pins belongs to, in the order of the table.
set risks {sram fifo scan rest}
foreach risk $risks {
  set risk_count($risk) 0
  set risk_area($risk) 0.0
}
set mixed 0
set crossing 0
set crossing_area 0.0
set untraced 0
set tree_pairs {}
set rest_kinds {}
foreach entry $hold_cells {
  lassign $entry inst area
  set output [signal_pin $inst out]
  set ends {}
  if {$output ne "NULL"} {
    set ends [endpoints [$output getNet]]
  }
  set kinds {}
  set scan_ends {}
  foreach end $ends {
    lassign $end name pin master
    if {$master eq "fakeram7_256x256"} {
      dict set kinds sram 1
    } elseif {$master eq "fakeregfile_64x64"} {
      dict set kinds fifo 1
    } elseif {$pin eq "SI" || ([string match scan_lockup_* $name] && $pin eq "D")} {
      dict set kinds scan 1
      lappend scan_ends $name
    } elseif {$name eq "port" && [string match scan_out* $pin]} {
      dict set kinds "scan_out ports" 1
    } elseif {$name eq "port"} {
      dict set kinds "other output ports" 1
    } elseif {$pin eq "SE"} {
      dict set kinds "scan enables (SE)" 1
    } elseif {[string match ICG* $master]} {
      dict set kinds "clock gate enables" 1
    } else {
      dict set kinds "register $pin pins" 1
    }
  }
  if {[llength $ends] == 0} {
    dict set kinds "no load" 1
  }
  if {[dict size $kinds] > 1} {
    incr mixed
  }
  set risk rest
  foreach candidate {sram fifo scan} {
    if {[dict exists $kinds $candidate]} {
      set risk $candidate
      break
    }
  }
  incr risk_count($risk)
  set risk_area($risk) [expr {$risk_area($risk) + $area}]
  if {$risk eq "rest"} {
    foreach kind [dict keys $kinds] {
      dict incr rest_kinds $kind
    }
  }

  # A scan path changes domain at a lockup latch, or where the chain's
  # source and the flop it feeds hang on different clock trees.
  if {$risk eq "scan"} {
    set input [signal_pin $inst in]
    set from ""
    if {$input ne "NULL"} {
      set from [source [$input getNet]]
    }
    set changes 0
    foreach name $scan_ends {
      if {[string match scan_lockup_* $name] || [string match scan_lockup_* $from]} {
        set changes 1
      } elseif {![string match port:* $from] && $from ne ""} {
        set from_tree [clock_tree $from]
        set to_tree [clock_tree $name]
        dict incr tree_pairs "$from_tree>$to_tree"
        if {$from_tree eq "?" || $to_tree eq "?"} {
          incr untraced
        } elseif {$from_tree ne $to_tree} {
          set changes 1
        }
      }
    }
    if {$changes} {
      incr crossing
      set crossing_area [expr {$crossing_area + $area}]
    }
  }
}

set pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_cells %d (delay cells %d)" $hold_count $delay_count]
puts [format "hold_area_um2 %.2f" $hold_area]
puts [format "cell_area_um2 %.2f" $cell_area]
puts [format "hold_area_pct %.2f (limit %.1f)" $pct $limit_pct]
puts [format "spare_cells %d area_um2 %.2f, the %d other than tie cells (%.2f um2) in cell_area_um2 and none in hold_cells" \
  $spare_count $spare_area $spare_core_count $spare_core_area]
puts [format "used_spares %d area_um2 %.2f, not among spare_cells, in cell_area_um2 and none in hold_cells" \
  $used_count $used_area]

puts ""
puts "Hold cells by risk, with their share of standard-cell area. Each cell's fan-out"
puts "is followed through buffers, delay cells and logic to the register, latch, macro"
puts "and port pins where it ends, and the cell counts for the first risk in the table"
puts "that one of those pins belongs to."
puts [format "%-44s %6s %9s %7s" risk cells "area um2" "share %"]
set labels {
  sram "band buses (fakeram7_256x256 inputs)"
  fifo "ingress FIFO (fakeregfile_64x64 inputs)"
  scan "scan-in (SI pins, lockup latch D pins)"
  rest "remainder"
}
foreach risk $risks {
  puts [format "%-44s %6d %9.2f %7.2f" [dict get $labels $risk] $risk_count($risk) $risk_area($risk) \
    [expr {100.0 * $risk_area($risk) / $cell_area}]]
  if {$risk eq "scan"} {
    puts [format "%-44s %6d %9.2f %7.2f" "  of them at a change of clock domain" $crossing $crossing_area \
      [expr {100.0 * $crossing_area / $cell_area}]]
  }
}
puts "Pins that the remainder ends on, cells per kind (a cell can end on several):"
foreach kind [lsort [dict keys $rest_kinds]] {
  puts [format "  %-42s %6d" "$kind" [dict get $rest_kinds $kind]]
}
puts "Cells that end on pins of more than one kind: $mixed"
puts "A change of clock domain is a lockup latch at either end, or a source flop on"
puts "another clock mux's tree than the flop it feeds. Scan cells whose source or"
puts "endpoint could not be traced to a clock mux: $untraced"

if {$pct > $limit_pct} {
  puts "HOLD_AREA FAIL"
  exit 1
}
puts "HOLD_AREA PASS"
