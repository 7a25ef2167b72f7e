# Clock tree figures of the final layout on its extracted parasitics, one corner a session
# Env: BRG_ROOT, BRG_ODB, BRG_SPEF, BRG_CORNER (SS, TT or FF)

proc fail {message} {
  puts "CLOCK_REPORT FAIL ($::corner): $message"
  exit 1
}

set corner ?
foreach name {BRG_ROOT BRG_ODB BRG_SPEF BRG_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(BRG_CORNER)
if {$corner ni {SS TT FF}} {
  fail "corner $corner is not SS, TT or FF"
}
foreach path [list $::env(BRG_ODB) $::env(BRG_SPEF)] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}

# limits
# The plan gives the insertion delay at SS only. TT and FF are held to the
# same 350 ps and the skew to 80 ps at every corner. Clock-pin slew is
# judged at TT only and printed at the other corners.
set insertion_limit 350.0
set skew_limit 80.0
set slew_limit 60.0
set slew_corner TT
foreach {name variable} {BRG_CLOCK_INSERTION_LIMIT insertion_limit BRG_CLOCK_SKEW_LIMIT skew_limit
    BRG_CLOCK_SLEW_LIMIT slew_limit} {
  if {[info exists ::env($name)]} {
    if {![string is double -strict $::env($name)]} {
      fail "$name is not a number: $::env($name)"
    }
    set $variable $::env($name)
  }
}

# libraries of the corner, the platform's dated set
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne ""} {
  set flow_home $::env(FLOW_HOME)
}
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    lappend libraries $lib_dir/asap7sc7p5t_$name
  }
}
lappend libraries $lib_dir/fakeram7_256x256.lib $lib_dir/fakeregfile_64x64.lib
foreach path $libraries {
  if {![file exists $path]} {
    fail "no library $path"
  }
  if {[catch {read_liberty $path} message]} {
    fail "library $path does not load: $message"
  }
}

if {[catch {read_db $::env(BRG_ODB)} message]} {
  fail "database does not load: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(BRG_ODB)"
}

# Every cell with signal pins needs a view at this corner. Fillers, decaps
# and taps have none.
set checked {}
set unviewed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $checked $name]} {
    continue
  }
  dict set checked $name 1
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {$signal && [get_lib_cells -quiet */$name] eq ""} {
    lappend unviewed $name
  }
}
if {[llength $unviewed]} {
  fail "no $corner view of [join [lsort $unviewed] {, }]"
}

if {[catch {read_spef $::env(BRG_SPEF)} message]} {
  fail "SPEF does not load: $message"
}
set ::clock_tree_built 1
if {[catch {source $::env(BRG_ROOT)/constraints/brg_func.sdc} message]} {
  fail "constraints do not load: $message"
}
sta::worst_slack_cmd max

# clock -> latest arrival of its rising edge at the pin (ps)
proc clock_arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
          continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
          dict set found $clock $time
        }
      }
      $paths finish
    }
  }
  return $found
}

proc arrival {pin clock} {
  set found [clock_arrivals $pin]
  if {![dict exists $found $clock]} {
    error "no $clock arrival at [sta::get_full_name $pin]"
  }
  return [dict get $found $clock]
}

proc net_driver {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    error "[sta::get_full_name $pin] is on no net"
  }
  set drivers {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_driver]} {
      lappend drivers $other
    }
  }
  $pins finish
  if {[llength $drivers] != 1} {
    error "net [sta::get_full_name $net] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# The input of a tree cell that carries the clock, the latest if several do
proc clock_input {driver clock} {
  set best ""
  set pins [[$driver instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_load]} {
      continue
    }
    set found [clock_arrivals $pin]
    if {[dict exists $found $clock] && ($best eq "" || [dict get $found $clock] > $latest)} {
      set best $pin
      set latest [dict get $found $clock]
    }
  }
  if {$best eq ""} {
    error "no $clock input on [sta::get_full_name [$driver instance]]"
  }
  return $best
}

# Pins from the clock port to the sink: port, then input and output of
# each cell, then the sink
proc clock_path {sink clock} {
  set path [list $sink]
  set pin $sink
  while {1} {
    set driver [net_driver $pin]
    set path [linsert $path 0 $driver]
    if {[$driver is_top_level_port]} {
      return $path
    }
    if {[llength $path] > 200} {
      error "no clock port found behind [sta::get_full_name $sink]"
    }
    set pin [clock_input $driver $clock]
    set path [linsert $path 0 $pin]
  }
}

# Driver of a spare flop's clock net, or "" (flow/spares.tcl ties the clock
# pin of each spare flop low from a tie cell of its own group).
proc spare_clock_driver {name} {
  if {![regexp {^(spare_\S+_sdfh_[0-9]+)/CLK$} $name -> inst_name]} {
    return ""
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || [set net [[$inst findITerm CLK] getNet]] eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# sinks: register clock pins and the macros' clock pins; spare flops whose
# clock a tie of their own group holds low are no sinks, and any other
# spare flop is one
set sinks {}
set spare_tied 0
foreach pin [sta::all_registers -clock_pins] {
  if {![string match ICG* [get_property [$pin instance] ref_name]]} {
    set name [sta::get_full_name $pin]
    if {[regexp {^spare_(\S+)_sdfh_[0-9]+/CLK$} $name -> group]
        && [string match "spare_${group}_tie_*" [spare_clock_driver $name]]} {
      incr spare_tied
      continue
    }
    dict set sinks $name $pin
  }
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach port {clk wclk rclk} {
    if {[$inst findITerm $port] ne "NULL"} {
      set name "[$inst getName]/$port"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        fail "macro clock pin $name not in the timing graph"
      }
      dict set sinks $name $pin
      dict set macro_pins $name 1
      incr found
    }
  }
  if {!$found} {
    fail "macro [$inst getName] has no clk, wclk or rclk pin"
  }
}

# arrival and slew of every sink
set table {}
set unclocked {}
set shared {}
dict for {name pin} $sinks {
  set found [clock_arrivals $pin]
  if {[dict size $found] == 0} {
    lappend unclocked $name
    continue
  }
  if {[dict size $found] > 1} {
    lappend shared "$name ([join [lsort [dict keys $found]] {, }])"
  }
  set slew [get_property $pin slew_max]
  dict for {clock time} $found {
    dict lappend table $clock [list $name $time $slew]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks without a clock arrival, first [lindex [lsort $unclocked] 0]"
}

# Every net from the ports to the sinks must carry extracted parasitics.
# The walk stops at a driver it has already seen.
set scene [sta::cmd_scene]
set seen {}
set unannotated {}
set tree_nets 0
foreach clock {core_clk pix_clk dsi_clk} {
  if {![dict exists $table $clock]} {
    continue
  }
  foreach entry [dict get $table $clock] {
    set pin [dict get $sinks [lindex $entry 0]]
    while {1} {
      if {[catch {net_driver $pin} driver]} {
        fail $driver
      }
      set key [sta::get_full_name $driver]
      if {[dict exists $seen $key]} {
        break
      }
      dict set seen $key 1
      incr tree_nets
      if {![sta::parasitics_annotated $driver $scene]} {
        lappend unannotated "[sta::get_full_name [$driver net]]"
      }
      if {[$driver is_top_level_port]} {
        break
      }
      if {[catch {clock_input $driver $clock} pin]} {
        fail $pin
      }
    }
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] of $tree_nets clock nets have no parasitics, first [lindex [lsort $unannotated] 0]"
}

# figures per domain
puts "Clock tree at $corner: $::env(BRG_ODB) with $::env(BRG_SPEF)"
puts "Latest arrival of the rising edge at each sink, from the clock port, with the"
puts "constraints' derates. Skew is the spread of those arrivals in one domain."
puts "Sinks: [dict size $sinks] register, latch and macro clock pins, [dict size $macro_pins] of them on macros."
puts "Spare flop clock pins tied low by their own group, not sinks: $spare_tied"
puts "Clock nets from the ports to the sinks: $tree_nets, all with extracted parasitics."
foreach item $shared {
  puts "Sink on more than one clock, counted in each: $item"
}
puts ""
puts [format "%-8s %6s %9s %9s %8s %11s %8s  %s" clock sinks "first ps" "last ps" "skew ps" "macros ps" "slew ps" verdict]
set over {}
set extremes {}
foreach clock {core_clk pix_clk dsi_clk} {
  if {![dict exists $table $clock]} {
    puts [format "%-8s %6d  no sinks" $clock 0]
    lappend over "$clock has no sinks"
    continue
  }
  set entries [lsort -real -index 1 [dict get $table $clock]]
  lassign [lindex $entries 0] first_name first_time
  lassign [lindex $entries end] last_name last_time
  set skew [expr {$last_time - $first_time}]
  set slow [lindex [lsort -real -index 2 $entries] end]
  lassign $slow slew_name - slew
  set macro_times {}
  foreach entry $entries {
    if {[dict exists $macro_pins [lindex $entry 0]]} {
      lappend macro_times [lindex $entry 1]
    }
  }
  set macros -
  if {[llength $macro_times]} {
    set macros [format "%.1f-%.1f" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  }

  set verdict ok
  if {$last_time > $insertion_limit} {
    lappend over [format "%s insertion %.1f ps over %.0f ps" $clock $last_time $insertion_limit]
    set verdict over
  }
  if {$skew > $skew_limit} {
    lappend over [format "%s skew %.1f ps over %.0f ps" $clock $skew $skew_limit]
    set verdict over
  }
  if {$corner eq $slew_corner && $slew > $slew_limit} {
    lappend over [format "%s clock-pin slew %.1f ps over %.0f ps at %s" $clock $slew $slew_limit $slew_name]
    set verdict over
  }
  puts [format "%-8s %6d %9.1f %9.1f %8.1f %11s %8.1f  %s" $clock [llength $entries] $first_time $last_time \
    $skew $macros $slew $verdict]
  puts "  first $first_name"
  puts "  last  $last_name"
  puts "  slew  $slew_name"
  dict set extremes $clock [list $first_name $last_name]
}
set slew_rule "at most [format %.0f $slew_limit] ps at $slew_corner"
if {$corner ne $slew_corner} {
  set slew_rule "printed only, limit at $slew_corner"
}
puts [format "Limits: insertion %.0f ps, skew %.0f ps, clock-pin slew %s." $insertion_limit $skew_limit $slew_rule]

# Stage table of the first and last core_clk sink. Each stage counts its
# cells and the wires into them, and the wire into the sink goes to the leaves.
set budget {mux 40 trunk 150 gate 40 leaves 70}
set budget_margin 50

proc stage_table {sink clock} {
  global budget budget_margin
  if {[catch {clock_path [sta::find_pin $sink] $clock} path]} {
    fail "stage table of $sink: $path"
  }
  set cells [expr {([llength $path] - 2) / 2}]
  set mux 0
  set gate 0
  for {set cell 1} {$cell <= $cells} {incr cell} {
    set inst [[lindex $path [expr {2 * $cell}]] instance]
    if {[string match ICG* [get_property $inst ref_name]]} {
      set gate $cell
    } elseif {[string match u_*_clock_mux* [sta::get_full_name $inst]]} {
      set mux $cell
    }
  }

  puts [format "  %-6s %-60s %-22s %6s %6s %8s" stage pin master wire cell arrival]
  set port [lindex $path 0]
  set previous [arrival $port $clock]
  puts [format "  %-6s %-60s %-22s %6s %6s %8.1f" port [sta::get_full_name $port] - - - $previous]
  set totals {mux 0.0 trunk 0.0 gate 0.0 leaves 0.0}
  for {set cell 1} {$cell <= $cells} {incr cell} {
    set input [lindex $path [expr {2 * $cell - 1}]]
    set output [lindex $path [expr {2 * $cell}]]
    if {$cell < $mux} {
      set stage mux
      set label entry
    } elseif {$cell == $mux} {
      set stage mux
      set label mux
    } elseif {$cell == $gate} {
      set stage gate
      set label gate
    } elseif {($gate && $cell > $gate) || (!$gate && $cell == $cells)} {
      set stage leaves
      set label leaf
    } else {
      set stage trunk
      set label trunk
    }
    set at_input [arrival $input $clock]
    set at_output [arrival $output $clock]
    set wire [expr {$at_input - $previous}]
    set delay [expr {$at_output - $at_input}]
    puts [format "  %-6s %-60s %-22s %6.1f %6.1f %8.1f" $label [sta::get_full_name $output] \
      [get_property [$output instance] ref_name] $wire $delay $at_output]
    dict set totals $stage [expr {[dict get $totals $stage] + $wire + $delay}]
    set previous $at_output
  }
  set at_sink [arrival [lindex $path end] $clock]
  set wire [expr {$at_sink - $previous}]
  puts [format "  %-6s %-60s %-22s %6.1f %6s %8.1f" sink $sink - $wire - $at_sink]
  dict set totals leaves [expr {[dict get $totals leaves] + $wire}]

  if {!$mux} {
    puts "  No u_*_clock_mux cell on this path, so the cells ahead of the gate count as trunk."
  }
  set parts {}
  dict for {stage total} $totals {
    lappend parts [format "%s %.1f of %d" $stage $total [dict get $budget $stage]]
  }
  set planned [tcl::mathfunc::round [::tcl::mathop::+ {*}[dict values $budget]]]
  puts [format "  stages (ps): %s; port to sink %.1f of %d (%d with the %d ps margin)" \
    [join $parts ", "] $at_sink $planned [expr {$planned + $budget_margin}] $budget_margin]
}

if {[dict exists $extremes core_clk]} {
  lassign [dict get $extremes core_clk] first_name last_name
  puts ""
  puts "Stage table of the first core_clk sink at $corner (ps)"
  stage_table $first_name core_clk
  puts ""
  puts "Stage table of the last core_clk sink at $corner (ps)"
  stage_table $last_name core_clk
}

puts ""
if {[llength $over]} {
  foreach item $over {
    puts "  $item"
  }
  puts "CLOCK_REPORT FAIL ($corner): figures over their limits: [llength $over]"
  exit 1
}
puts "CLOCK_REPORT PASS ($corner)"
