# Clock buffers sized on the extracted tree, after flow/clock_trim.tcl in
# the ECO's first func session, and alone in a fix round
#
# On r13's final layout the latest core_clk sinks (256 over 350 ps at SS)
# were the write registers of bank 2 in both bands, behind one trunk
# branch with no delay chain on it (clkbuf_3_5_0, clkbuf_4_11_0 and a long
# wire into clkbuf_leaf_117 and _118). Swapping single buffers of that
# branch for the next larger size on the extracted wires moved that sink by
# -4.8 ps (clkbuf_4_11_0 to BUFx16f), -3.4 ps (the leaves to BUFx16f) and
# -0.9 ps more (clkbuf_3_5_0 to BUFx16f), and made it later where the
# larger input loaded a long wire (BUFx24: +3.5 ps).
#
# Many branches end within a few ps of the latest sink, so a swap that
# speeds one branch hardly moves the domain's latest arrival. Each step
# here therefore tries, one at a time, every larger size of every buffer
# on the clock paths of the latest sinks below two different leaf
# buffers, and keeps the swap that most reduces the overshoot, the sum
# over the core_clk sinks of the time by which each is later than
# BRG_CLOCK_SIZE_TARGET, provided that the latest arrival does not rise and
# the skew stays within BRG_CLOCK_SKEW, or within the skew before the step
# where that is larger (the nets whose wires the trim removed have no
# extracted wires here, so their sinks read early and the skew large). It
# stops after BRG_CLOCK_SIZE_STEPS steps, when no sink is over the target,
# or when no swap reduces the overshoot by BRG_CLOCK_SIZE_GAIN ps. The
# arrivals are the static timer's at SS on the extracted wires with the
# flow constraints, which include the sign-off derates, so on a database
# whose clock nets all carry parasitics they are the final report's
# figures. The sized buffers' nets lose their wires in flow/eco.tcl and
# are routed again with the other changed nets.

proc size_arrivals {pins} {
  set times {}
  foreach pin $pins {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
    lappend times $latest
  }
  return $times
}

# first and latest arrival, and the latest sink's index
# first and latest arrival, the sinks by lateness, and the overshoot: the
# sum over the sinks of the time by which each is later than the target
proc size_measure {pins} {
  sta::worst_slack_cmd max
  set target $::env(BRG_CLOCK_SIZE_TARGET)
  set low ""
  set high ""
  set over 0.0
  set order {}
  set at 0
  foreach time [size_arrivals $pins] {
    if {$time ne ""} {
      if {$low eq "" || $time < $low} { set low $time }
      if {$high eq "" || $time > $high} { set high $time }
      if {$time > $target} {
        set over [expr {$over + $time - $target}]
        lappend order [list $at $time]
      }
    }
    incr at
  }
  if {$high eq ""} {
    utl::error FLW 888 "clock sizing: no core_clk arrival at any sink"
  }
  set late [lmap entry [lsort -real -decreasing -index 1 $order] {lindex $entry 0}]
  return [list $low $high $over $late]
}

# buffers on the clock path of a sink (a timing-graph pin), through
# buffers and clock gates, by instance name
proc size_path_buffers {pin} {
  set buffers {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      break
    }
    set driver ""
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_driver]} {
        set driver $other
      }
    }
    $pins finish
    if {$driver eq "" || [$driver is_top_level_port]} {
      break
    }
    set name [sta::get_full_name [$driver instance]]
    set master [get_property [$driver instance] ref_name]
    if {[string match BUF* $master]} {
      lappend buffers $name
      set pin [sta::find_pin $name/A]
    } elseif {[string match ICG* $master]} {
      set pin [sta::find_pin $name/CLK]
    } else {
      break
    }
    if {$pin eq "NULL" || $pin eq ""} {
      break
    }
  }
  return $buffers
}

set block [ord::get_db_block]
set size_pins {}
set size_names {}
foreach pin [sta::all_registers -clock_pins] {
  if {![string match ICG* [get_property [$pin instance] ref_name]]} {
    lappend size_pins $pin
    lappend size_names [sta::get_full_name $pin]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach port {clk wclk rclk} {
      if {[$inst findITerm $port] ne "NULL"} {
        lappend size_pins [sta::find_pin [$inst getName]/$port]
        lappend size_names [$inst getName]/$port
      }
    }
  }
}
# core_clk sinks only
set core_pins {}
set core_names {}
foreach pin $size_pins name $size_names time [size_arrivals $size_pins] {
  if {$time ne ""} {
    lappend core_pins $pin
    lappend core_names $name
  }
}

lassign [size_measure $core_pins] low high over late
set start [list $low $high $over]
set sized {}
set began [clock seconds]
for {set step 1} {$step <= $::env(BRG_CLOCK_SIZE_STEPS) && [llength $late]} {incr step} {
  # buffers on the paths of the latest sinks below two different leaf
  # buffers
  set candidates {}
  set leaves {}
  foreach index $late {
    set path [size_path_buffers [lindex $core_pins $index]]
    if {[lindex $path 0] in $leaves} {
      continue
    }
    lappend leaves [lindex $path 0]
    foreach name $path {
      if {$name ni $candidates} {
        lappend candidates $name
      }
    }
    if {[llength $leaves] == 2} {
      break
    }
  }
  set best ""
  foreach name $candidates {
    set from [get_property [get_cells $name] ref_name]
    foreach to [eco_larger_cells [get_cells $name]] {
      replace_cell $name $to
      lassign [size_measure $core_pins] try_low try_high try_over
      replace_cell $name $from
      if {$try_high - $try_low <= max($::env(BRG_CLOCK_SKEW), $high - $low) && $try_high <= $high
          && ($best eq "" || $try_over < [lindex $best 3])} {
        set best [list $name $from $to $try_over]
      }
    }
  }
  if {$best eq "" || $over - [lindex $best 3] < $::env(BRG_CLOCK_SIZE_GAIN)} {
    break
  }
  lassign $best name from to
  replace_cell $name $to
  lassign [size_measure $core_pins] low high over late
  lappend sized "$name $from>$to"
  utl::info FLW 889 [format "Clock sizing step %d: %s %s to %s; core_clk sinks %.1f-%.1f ps at SS, %d over %.0f ps by %.0f ps in all (%d s)" \
    $step $name $from $to $low $high [llength $late] $::env(BRG_CLOCK_SIZE_TARGET) $over [expr {[clock seconds] - $began}]]
}
utl::info FLW 890 [format "Clock sizing: %d buffers resized; core_clk sinks %.1f-%.1f ps at SS before (%.0f ps over %.0f ps in all), %.1f-%.1f ps after (%.0f ps)" \
  [llength $sized] {*}[lrange $start 0 1] [lindex $start 2] $::env(BRG_CLOCK_SIZE_TARGET) $low $high $over]
