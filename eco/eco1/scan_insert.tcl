# A new scan flop into the nearest link of one of the shortest chains
#
# The chains are traced from scan_in as tests/scan_shift traces them. The
# flop goes between two core-domain flops with no lockup latch between
# them, so the chain keeps its domains and every chain stays within one
# flop of the others.

proc eco1_scan_next {net} {
  set found {}
  set queue [list [list $net 0]]
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net latches
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $latches $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set next ""
      if {[string match SDFH* $master_name]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $latches $net]
        }
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[string match DLL* $master_name] && $pin eq "D" && $latches == 0} {
        set next [[$inst findITerm Q] getNet]
        incr latches
      }
      if {$next ne "" && $next ne "NULL"} {
        lappend queue [list $next $latches]
      }
    }
  }
  return $found
}

proc eco1_clock_domain {iterm} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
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

proc eco1_scan_insert {block flop} {
  # chains: each link is the flop before, the flop after and the net at its SI
  set lengths {}
  set links {}
  set chain 0
  while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$scan_in getNet]
    set previous ""
    set length 0
    set chain_links {}
    while 1 {
      set found [eco1_scan_next $net]
      if {[llength $found] != 1} {
        utl::error FLW 910 "ECO1: scan chain $chain has [llength $found] successors after $length flops"
      }
      lassign [lindex $found 0] kind target latches si_net
      if {$kind eq "port"} {
        break
      }
      if {$previous ne "" && $latches == 0} {
        lappend chain_links [list $previous $target $si_net]
      }
      incr length
      set previous $target
      set net [[$target findITerm QN] getNet]
      if {$length > 100000} {
        utl::error FLW 911 "ECO1: scan chain $chain loops"
      }
    }
    lappend lengths $length
    lappend links $chain_links
    incr chain
  }
  if {$chain == 0} {
    utl::error FLW 912 "ECO1: no scan chain from scan_in\[0\]"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]

  # nearest link of a shortest chain between two core-domain flops
  lassign [$flop getLocation] fx fy
  set best ""
  set best_distance 0
  for {set index 0} {$index < $chain} {incr index} {
    if {[lindex $lengths $index] != $shortest} {
      continue
    }
    foreach link [lindex $links $index] {
      lassign $link before after si_net
      lassign [$after getLocation] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$best ne "" && $distance >= $best_distance} {
        continue
      }
      if {[eco1_clock_domain [$before findITerm CLK]] ne "core"
          || [eco1_clock_domain [$after findITerm CLK]] ne "core"} {
        continue
      }
      set best [list $index $link]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 913 "ECO1: no link between two core flops in a chain of $shortest flops"
  }
  lassign $best index link
  lassign $link before after si_net

  # before ... -> flop -> after
  set after_si [$after findITerm SI]
  $after_si disconnect
  [$flop findITerm SI] connect $si_net
  $after_si connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$after findITerm SE] getNet]
  utl::info FLW 914 "ECO1: [$flop getName] scanned in chain $index between [$before getName] and [$after getName], [expr {$best_distance / 1000.0}] um from the latter; chains were [join $lengths {, }] flops"
}
