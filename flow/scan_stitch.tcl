# Scan chains, stitched by location on a placed netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set stripe_height [expr {10.0 * $dbu}]
set domains {pix core dsi}

# The domain of a clock pin: walk back through clock gates, buffers and
# inverters to the clock mux that drives it.
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {u_(pix|core|dsi)_clock_mux} [$inst getName] -> domain]} {
      return $domain
    }
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin_name"]
    $iterm connect $net
  }
  return $net
}

set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 840 "scan_en has no net in the netlist"
}

# scan flops by domain
foreach domain $domains {
  set groups($domain) [dict create]
  set roots_by_domain($domain) {}
}
foreach inst [$block getInsts] {
  if {[regexp {^u_(pix|core|dsi)_clock_mux} [$inst getName] -> domain]
      && [string match AO22* [[$inst getMaster] getName]]} {
    lappend roots_by_domain($domain) [[[$inst findITerm Y] getNet] getName]
  }
}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] != "NULL"} {
    utl::error FLW 841 "[$inst getName] already has a scan input; the chains are stitched once"
  }
  [$inst findITerm SE] connect $scan_enable
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  set stripe [expr {int($y / $stripe_height)}]
  set key [expr {$stripe % 2 ? -$x : $x}]
  set clock_net [[[$inst findITerm CLK] getNet] getName]
  dict lappend groups($domain) $clock_net [list $stripe $key $inst $x $y]
}
if {[llength $unclocked]} {
  utl::error FLW 842 "scan flops with no clock mux behind them: [join [lrange $unclocked 0 9] {, }]"
}

# Flops go domain by domain (pix, core, dsi), each in a serpentine over
# 10 um stripes, so a chain changes domain only where one domain ends.
#
# The flops behind one clock gate stay together, in a serpentine of their
# own, at the place of their centre in the domain's serpentine. Neighbours
# on a chain then share a gate's subtree. Ordered by location alone, most
# neighbours sat on different gate branches, up to 130 ps apart, and took
# 6,533 hold cells on scan inputs (r03).
proc serpentine {entries} {
  return [lsort -integer -index 0 [lsort -real -index 1 $entries]]
}
set order {}
foreach domain $domains {
  set placed {}
  dict for {clock_net members} $groups($domain) {
    set gated [expr {[lsearch -exact $roots_by_domain($domain) $clock_net] < 0}]
    if {!$gated} {
      foreach member $members {
        lappend placed [list [lindex $member 0] [lindex $member 1] [list [lindex $member 2]]]
      }
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 3]}]
      set sum_y [expr {$sum_y + [lindex $member 4]}]
    }
    set count [llength $members]
    set stripe [expr {int($sum_y / $count / $stripe_height)}]
    set key [expr {$stripe % 2 ? -$sum_x / $count : $sum_x / $count}]
    set insts {}
    foreach member [serpentine $members] {
      lappend insts [lindex $member 2]
    }
    lappend placed [list $stripe $key $insts]
  }
  foreach entry [serpentine $placed] {
    foreach inst [lindex $entry 2] {
      lappend order [list $inst $domain]
    }
  }
}
set total [llength $order]

# A chain must not end on a synchroniser's first stage, which would then
# drive a port as well as its second stage.
proc is_first_stage {inst} {
  return [string match {*_sync*meta_q*} [$inst getName]]
}

# Nor may a domain end on one, where it would also drive the lockup latch
# (r08: u_ingress.u_read_pointer_sync.meta_q[4] before scan_lockup_0_1).
for {set index 0} {$index < $total - 1} {incr index} {
  if {[lindex $order $index 1] eq [lindex $order [expr {$index + 1}] 1]
      || ![is_first_stage [lindex $order $index 0]]} {
    continue
  }
  for {set k [expr {$index - 1}]} {$k >= 0} {incr k -1} {
    if {[lindex $order $k 1] ne [lindex $order $index 1]} {
      break
    }
    if {![is_first_stage [lindex $order $k 0]]} {
      set swap [lindex $order $k]
      lset order $k [lindex $order $index]
      lset order $index $swap
      break
    }
  }
}

set start 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  set last [expr {$length - 1}]
  if {[is_first_stage [lindex $members $last 0]]} {
    for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
      if {![is_first_stage [lindex $members $k 0]]} {
        set swap [lindex $members $k]
        lset members $k [lindex $members $last]
        lset members $last $swap
        break
      }
    }
  }

  # scan_in[i] to the first flop; SDFHx1 has only QN, so every stage inverts
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  set previous_domain ""
  foreach member $members {
    lassign $member inst domain
    # A DLLx1 lockup latch at each change of domain, clocked by the
    # launching flop's clock and open while it is low, gives the next
    # domain half a period of hold margin in shift.
    if {$previous ne "" && $domain ne $previous_domain} {
      set latch_name "scan_lockup_${chain}_[incr lockups]"
      regexp {_ASAP7_75t_(\w+)$} [[$previous getMaster] getName] -> vt
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] $latch_name]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $net
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous $inst
    set previous_domain $domain
  }

  # last flop to scan_out[i], whose tie cell goes
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net != "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $net
  utl::info FLW 843 "Scan chain $chain: $length flops."
}

utl::info FLW 844 "Stitched $total scan flops into $chain_count chains with $lockups lockup latches."
