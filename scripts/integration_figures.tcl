# Scan chains, spare cells and supply straps of a final database, for integration_figures.py
# Env: BRG_ODB

if {![info exists ::env(BRG_ODB)] || ![file exists $::env(BRG_ODB)]} {
  puts "FIGURES FAIL: BRG_ODB names no database"
  exit 1
}
read_db $::env(BRG_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock of a clock pin, named by the clock mux that roots its tree
proc clock_of {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ?
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ?
    }
    if {[regexp {^u_(pix|core|dsi)_clock_mux} [$driver getName] -> domain]} {
      return ${domain}_clk
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ?
    }
  }
  return ?
}

# Where a scan net leads: the next SI, lockup latch or scan_out, with the
# inverters passed on the way. The search also walks the net's functional
# fanout through buffers and inverters, where no SI or scan_out lies.
proc scan_next {start} {
  set found {}
  set queue [list [list $start 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

# scan chains
set chain 0
set chained 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set flops 0
  set inversions 0
  set latches {}
  set chained_spares {}
  while {1} {
    set found [scan_next $net]
    if {[llength $found] != 1} {
      puts "FIGURES FAIL: chain $chain has [llength $found] successors after $flops flops"
      exit 1
    }
    lassign [lindex $found 0] kind target passed
    incr inversions $passed
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        puts "FIGURES FAIL: chain $chain ends on $target"
        exit 1
      }
      break
    }
    if {$kind eq "latch"} {
      lappend latches [list [$target getName] [[$target getMaster] getName] [clock_of [$target findITerm CLK]]]
      set net [[$target findITerm Q] getNet]
      continue
    }
    set clock [clock_of [$target findITerm CLK]]
    if {[llength $latches] && [llength [lindex $latches end]] == 3} {
      lset latches end [list {*}[lindex $latches end] $clock]
    }
    if {[string match spare_* [$target getName]]} {
      lappend chained_spares [list [$target getName] [[$target getMaster] getName]]
    }
    incr flops
    incr inversions
    set net [[$target findITerm QN] getNet]
    if {$flops > 100000} {
      puts "FIGURES FAIL: chain $chain loops"
      exit 1
    }
  }
  puts "chain $chain flops $flops inversions $inversions"
  foreach latch $latches {
    lassign $latch name master from to
    if {$to eq ""} {
      set to ?
    }
    puts "lockup $chain $name $master $from $to"
  }
  foreach spare $chained_spares {
    puts "chain_spare $chain [join $spare]"
  }
  incr chained $flops
  incr chain
}

# Spare cells
# A spare is in use once an output drives a load or an input leaves the tie
# nets of its own group, as make hold-area counts it. A used spare flop is a
# register like any other, so it counts as a scan flop, on a chain or not.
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

set scan_flops 0
set scan_masters {}
set spare_count 0
set spare_area 0.0
set spare_flops 0
set spare_ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    if {[string match SDFH* $master]} {
      incr spare_flops
    }
    if {[string match TIE* $master]} {
      incr spare_ties
    }
    if {![spare_in_use $inst]} {
      continue
    }
    puts "spare_used [$inst getName] $master"
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
    dict incr scan_masters $master
  }
}
puts "scan_flops $scan_flops chained $chained chains $chain"
dict for {master count} $scan_masters {
  puts "scan_master $master $count"
}
puts [format "spare_cells %d area_um2 %.2f flops %d ties %d" $spare_count $spare_area $spare_flops $spare_ties]

# cells on the clock and scan_mode pins
foreach port {core_clk pix_clk dsi_clk scan_clk scan_mode} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FIGURES FAIL: no net on port $port"
    exit 1
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      puts "load $port [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]"
    }
  }
}

# supply straps and pin shapes (um)
proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FIGURES FAIL: no net $name"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set shape [$box getWireShapeType]
      if {$shape ni {STRIPE FOLLOWPIN}} {
        continue
      }
      puts "strap $name [[$box getTechLayer] getName] $shape [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts "pin $name [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      }
    }
  }
}

set die [$block getDieArea]
puts "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts "FIGURES DONE"
