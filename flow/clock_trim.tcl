# Delay chains trimmed on the extracted tree
#
# flow/clock_balance.tcl sizes its chains on placement estimates. On the
# routed tree of r09 the undelayed trunk came out faster than estimated and
# the chains did not, so the latest core_clk sinks sat behind chains (367.5
# ps at SS, three BUFx4 in front of a formatter gate). Here each chain
# buffer whose sinks are all later than the limit is taken out, latest
# first, while its earliest sink stays within the skew limit of the
# domain's latest sink after the trim.

proc trim_arrival {pin_name} {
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

# clock sinks below a net, through buffers and clock gates
proc trim_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend sinks {*}[trim_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks {*}[trim_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

set block [ord::get_db_block]
sta::worst_slack_cmd max
set limit $::env(BRG_CLOCK_LIMIT)
set skew_limit $::env(BRG_CLOCK_SKEW)

# chain buffers with the sinks below them and their own delay
set chains {}
set shift [dict create]
foreach inst [$block getInsts] {
  if {![string match clock_delay_* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set delay [expr {[trim_arrival $name/Y] - [trim_arrival $name/A]}]
  set times [dict create]
  foreach sink [trim_sinks [[$inst findITerm Y] getNet]] {
    set time [trim_arrival $sink]
    if {$time ne ""} {
      dict set times $sink $time
      dict set shift $sink 0.0
    }
  }
  if {[dict size $times]} {
    lappend chains [list $inst $delay $times]
  }
}

set before 0.0
foreach chain $chains {
  set before [expr {max($before, [tcl::mathfunc::max {*}[dict values [lindex $chain 2]]])}]
}

# latest chains first
set order [lsort -real -decreasing -index 1 [lmap chain $chains {
  list $chain [tcl::mathfunc::max {*}[dict values [lindex $chain 2]]]
}]]
set removed 0
foreach entry $order {
  lassign [lindex $entry 0] inst delay times
  set low ""
  set high ""
  dict for {sink time} $times {
    set time [expr {$time - [dict get $shift $sink]}]
    if {$low eq "" || $time < $low} { set low $time }
    if {$high eq "" || $time > $high} { set high $time }
  }
  if {$high <= $limit || $low - $delay < $limit - $skew_limit} {
    continue
  }
  dict for {sink time} $times {
    dict set shift $sink [expr {[dict get $shift $sink] + $delay}]
  }

  # bypass: the loads move to the buffer's input net. Both nets lose their
  # wires, which still end on the buffer's pins and stop the extractor.
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach net [list $input $output] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}

set latest 0.0
foreach entry $order {
  dict for {sink time} [lindex [lindex $entry 0] 2] {
    set latest [expr {max($latest, $time - [dict get $shift $sink])}]
  }
}
utl::info FLW 867 [format "Delay chain buffers removed: %d of %d; latest sink behind a chain %.1f ps at SS before, about %.1f ps after" \
  $removed [llength $chains] $before $latest]
