# Clock balancing by delay chains, after a tree built without insertion delay
#
# The tree builder's latency balancer delayed whole gated branches by up to
# 100 ps at SS to match a branch that it modelled as deeper, so every sink
# came late. The tree is built without it, and each subtree whose earliest
# sink is more than a window ahead of the domain's latest sink gets a chain
# of BUFx4 in front of its driver, as high in the tree as the latest sink
# below it allows. Arrivals are STA's at SS on estimated wires.

set ::clock_delay_count 0
set ::clock_stage_delay 17.0

proc tree_children {net} {
  set children {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend children [list $inst [$inst findITerm A] [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend children [list $inst $iterm [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [list $children $sinks]
}

# net -> {min max} of sink arrivals below it
proc subtree_span {net spans_name} {
  upvar $spans_name spans
  lassign [tree_children $net] children sinks
  set low ""
  set high ""
  foreach sink $sinks {
    set time [clock_arrival $sink]
    dict set ::sink_time $sink $time
    if {$time eq ""} {
      continue
    }
    if {$low eq "" || $time < $low} { set low $time }
    if {$high eq "" || $time > $high} { set high $time }
  }
  foreach child $children {
    lassign $child inst input output
    if {$output eq "NULL"} {
      continue
    }
    lassign [subtree_span $output spans] child_low child_high
    if {$child_low eq ""} {
      continue
    }
    if {$low eq "" || $child_low < $low} { set low $child_low }
    if {$high eq "" || $child_high > $high} { set high $child_high }
  }
  dict set spans [$net getName] [list $low $high]
  return [list $low $high]
}

proc delay_chain {iterm count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    incr ::clock_delay_count
    set buffer [odb::dbInst_create $block $master clock_delay_$::clock_delay_count]
    set output [odb::dbNet_create $block clock_delay_$::clock_delay_count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $iterm connect $net
}

# sinks of one net behind a chain of their own
proc delay_sinks {net sink_names count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  set last_master [[ord::get_db] findMaster [expr {[llength $sink_names] > 6 ? "BUFx8_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]]
  set iterms {}
  set xs {}
  set ys {}
  foreach name $sink_names {
    set split [string last / $name]
    set iterm [[$block findInst [string range $name 0 [expr {$split - 1}]]] findITerm [string range $name [expr {$split + 1}] end]]
    lappend iterms $iterm
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  for {set index 0} {$index < $count} {incr index} {
    incr ::clock_delay_count
    set buffer [odb::dbInst_create $block [expr {$index == $count - 1 ? $last_master : $master}] clock_delay_$::clock_delay_count]
    set output [odb::dbNet_create $block clock_delay_$::clock_delay_count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc balance_subtree {net applied latest low_target spans_name} {
  set stage_delay $::clock_stage_delay
  upvar $spans_name spans
  lassign [tree_children $net] children sinks

  # early sinks on this net, grouped by the stages that they can take
  set groups [dict create]
  foreach sink $sinks {
    set time [dict get $::sink_time $sink]
    if {$time eq ""} {
      continue
    }
    set count [expr {min(round(($low_target - ($time + $applied)) / $stage_delay),
                         int(floor(($latest - ($time + $applied)) / $stage_delay)))}]
    if {$count > 0} {
      dict lappend groups $count $sink
    }
  }
  dict for {count group} $groups {
    delay_sinks $net $group $count
  }
  foreach child $children {
    lassign $child inst input output
    if {$output eq "NULL" || ![dict exists $spans [$output getName]]} {
      continue
    }
    lassign [dict get $spans [$output getName]] low high
    if {$low eq ""} {
      continue
    }
    set count [expr {min(round(($low_target - ($low + $applied)) / $stage_delay),
                         int(floor(($latest - ($high + $applied)) / $stage_delay)))}]
    if {$count > 0} {
      delay_chain $input $count
    }
    balance_subtree $output [expr {$applied + max($count, 0) * $stage_delay}] $latest $low_target spans
  }
}

set block [ord::get_db_block]
foreach domain {core pix dsi} {
  set root [[[$block findInst u_${domain}_clock_mux.u_mux] findITerm Y] getNet]
  foreach pass {1 2} {
    estimate_parasitics -placement
    set spans [dict create]
    set ::sink_time [dict create]
    lassign [subtree_span $root spans] low high
    utl::info FLW 865 [format "%s_clk pass %d: sinks %.1f to %.1f ps at SS" $domain $pass $low $high]
    balance_subtree $root 0.0 $high [expr {$high - $::env(BRG_CLOCK_WINDOW)}] spans
  }
}
estimate_parasitics -placement
utl::info FLW 866 "Clock delay buffers: $::clock_delay_count"
