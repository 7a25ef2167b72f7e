# Registers at the SRAM pins into their own channel
#
# The placer pulled some of a bank's read and write registers into the next
# channel, 70 um across a macro pair, where they feed the formatter. Their
# clock gates then drove across the macros, and those subtrees ran 60 to 70 ps
# later than the rest at SS. Registers one buffer or inverter from a macro pin
# go back into the channel that faces the pins, beside their pin's height.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set inside 0

proc channel_register {iterm output} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  for {set step 0} {$step < 3} {incr step} {
    set found {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {$output && [$other isInputSignal]} {
        lappend found $other
      } elseif {!$output && [$other isOutputSignal]} {
        lappend found $other
      }
    }
    if {[llength $found] != 1} {
      return {}
    }
    set inst [[lindex $found 0] getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return {}
    }
    set next [$inst findITerm [expr {$output ? "Y" : "A"}]]
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return {}
    }
    set net [$next getNet]
  }
  return {}
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![string match fakeram7* [[$macro getMaster] getName]]} {
    continue
  }
  set box [$macro getBBox]
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend pin_x $x
      }
    }
  }
  set mean_x [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
  set west_facing [expr {abs($mean_x - [$box xMin]) < abs($mean_x - [$box xMax])}]

  # channel edges: the macro's pin edge and the next macro across
  set gap [expr {16 * $dbu}]
  foreach other [$block getInsts] {
    if {$other eq $macro || ![[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$west_facing && [$other_box xMax] <= [$box xMin]} {
      set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
    } elseif {!$west_facing && [$other_box xMin] >= [$box xMax]} {
      set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
    }
  }
  if {$west_facing} {
    set low [expr {[$box xMin] - $gap}]
    set high [$box xMin]
  } else {
    set low [$box xMax]
    set high [expr {[$box xMax] + $gap}]
  }

  foreach iterm [$macro getITerms] {
    set output [$iterm isOutputSignal]
    if {!$output && ![$iterm isInputSignal]} {
      continue
    }
    set register [channel_register $iterm $output]
    if {$register eq ""} {
      continue
    }
    lassign [$register getLocation] x y
    set width [[$register getMaster] getWidth]
    if {$x >= $low && $x + $width <= $high} {
      incr inside
      continue
    }
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set x [expr {$west_facing ? $high - $width - $dbu : $low + $dbu}]
    set y [expr {min(max($pin_y, [$box yMin]), [$box yMax] - 2 * $dbu)}]
    $register setLocation $x $y
    incr moved
  }
}
utl::info FLW 871 "Channel registers: $inside in place, $moved moved into their channel"
if {$moved} {
  detailed_placement
}
