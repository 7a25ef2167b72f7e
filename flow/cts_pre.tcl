# Clock tree settings

# one tree per domain, from its clock mux
set roots {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_(core|pix|dsi)_clock_mux} [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
    lappend roots [[[$inst findITerm Y] getNet] getName]
  }
}
if {[llength $roots] != 3} {
  utl::error FLW 851 "expected three clock mux outputs, found: $roots"
}
utl::info FLW 852 "Clock tree roots: [join $roots {, }]"

# Clock entry buffers at the ports, and SLVT clock muxes
#
# The tree builder puts each clock mux at the root of its tree, so the core
# port drove 83 um of wire through the board's BUFx4 and the core mux's
# output came 108 ps after the edge at SS (r07). A BUFx12 beside each port
# takes that wire instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {2 * $dbu}]
set entry_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
foreach domain {core pix dsi} {
  set mux [$block findInst u_${domain}_clock_mux.u_mux]
  set port [$block findBTerm ${domain}_clk]
  if {$mux eq "NULL" || $port eq "NULL"} {
    utl::error FLW 855 "no clock mux or port for $domain"
  }
  $mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]

  set buffer [odb::dbInst_create $block $entry_master clock_entry_${domain}]
  set net [odb::dbNet_create $block clock_entry_${domain}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$port getNet]
  [$mux findITerm A1] disconnect
  [$buffer findITerm Y] connect $net
  [$mux findITerm A1] connect $net

  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 856 [format "%s clock entry buffer at %.2f, %.2f um" $domain [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# scan_mode is constant in every timed mode, so the flow buffered no port
# for it, and its wire to the three clock muxes rose in 328 ps at TT (r05).
set port [$block findBTerm scan_mode]
set port_net [$port getNet]
set buffer [odb::dbInst_create $block $entry_master scan_mode_entry]
set net [odb::dbNet_create $block scan_mode_entry]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $net
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $net
set box [$port getBBox]
$buffer setLocation [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}] \
  [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
$buffer setPlacementStatus PLACED
global_connect

# Large clock gates split by location
#
# A gate on a 256-bit bank register spreads its flops over 40 um of channel,
# and its subtree needed three levels (about 110 ps at SS) where gates of 70
# flops needed two (about 75 ps). The latency balancer then delayed every
# other branch to match. Each gate over 80 flops is cloned, with the same
# enable and test enable, and the flops are shared among the clones by
# location in groups of about 64.
source [file join $::env(BRG_FLOW_DIR) channel_registers.tcl]

proc split_groups {points count} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set groups {}
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    lappend groups [lrange $sorted $first [expr {$first + $size - 1}]]
  }
  return $groups
}

set block [ord::get_db_block]
set split_count 0
set split_limit [expr {[info exists ::env(BRG_GATE_SPLIT)] ? $::env(BRG_GATE_SPLIT) : 0}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$split_limit == 0} {
    break
  }
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_egress* $name] || [string match u_ingress* $name]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend points [list $iterm $x $y]
    }
  }
  if {[llength $points] <= $split_limit} {
    continue
  }
  set groups [split_groups $points [expr {int(ceil([llength $points] / 64.0))}]]
  set index 0
  foreach group $groups {
    set xs [lmap point $group { lindex $point 1 }]
    set ys [lmap point $group { lindex $point 2 }]
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    if {$index == 0} {
      $inst setLocation $x $y
    } else {
      set clone [odb::dbInst_create $block $master "${name}_split$index"]
      set net [odb::dbNet_create $block "[$gated getName]_split$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr split_count
    }
    incr index
  }
}
utl::info FLW 857 "Clock gate clones: $split_count"
global_connect
detailed_placement

# Clock gates sized by fanout, in SLVT. The RTL's ICGx1 (RVT) took 80 to
# 120 ps at SS, even on eight flops.
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set fanout [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  if {$fanout <= 16} {
    set cell ICGx2_ASAP7_75t_SL
  } elseif {$fanout <= 64} {
    set cell ICGx3_ASAP7_75t_SL
  } elseif {$fanout <= 160} {
    set cell ICGx4_ASAP7_75t_SL
  } else {
    set cell ICGx5_ASAP7_75t_SL
  }
  $inst swapMaster [[ord::get_db] findMaster $cell]
  incr sized
}
utl::info FLW 853 "Clock gates resized: $sized"

# The tree builder puts clock gates and macro clock pins on one macro tree,
# which clocked the SRAMs anywhere from 424 to 506 ps at SS. Their clock pins
# come off here and go onto leaf buffers of the register tree after it
# (flow/cts_post.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {clk wclk rclk} {
    set iterm [$inst findITerm $port]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $port [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 854 "Macro clock pins off the tree: [llength $::macro_clock_pins]"

# The trunk gets its own rule after the tree (flow/cts_post.tcl).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list $::env(BRG_CTS_BUFFERS) -root_buf $::env(BRG_CTS_ROOT_BUFFER)]
if {[info exists ::env(BRG_CLOCK_WINDOW)]} {
  lappend ::env(CTS_ARGS) -no_insertion_delay
}
