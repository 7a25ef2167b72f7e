# Scan chains traced from the database, and the netlist to simulate them

read_db $::env(BRG_ODB)
write_verilog $::env(BRG_NETLIST)
set block [ord::get_db_block]

# Scan paths run from a QN through buffers, inverters from repair and at
# most a lockup latch to the next SI; the search also walks the QN's
# functional fanout, but only scan wiring ends on an SI or a scan_out.
proc scan_successors {start_net} {
  set found {}
  set queue [list [list $start_net 0 0]]
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions latches
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1

    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions $latches]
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
          lappend found [list flop $inst $inversions $latches]
        }
      } elseif {[regexp {^(BUF|HB)} $master_name] && $pin eq "A"} {
        set next [list [[$inst findITerm Y] getNet] $inversions $latches]
      } elseif {[regexp {^(INV|CKINV)} $master_name] && $pin eq "A"} {
        set next [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}] $latches]
      } elseif {[string match DLL* $master_name] && $pin eq "D" && $latches == 0} {
        set next [list [[$inst findITerm Q] getNet] $inversions 1]
      }
      if {$next ne "" && [lindex $next 0] != "NULL"} {
        lappend queue $next
      }
    }
  }
  return $found
}

set report [open $::env(BRG_CHAINS) w]
set chain 0
set errors 0
set chained 0
set on_chain [dict create]
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] != "NULL"} {
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  set latches 0
  set first ""
  set last ""
  set problem ""
  while {$problem eq ""} {
    if {$net == "NULL"} {
      set problem "unconnected after $length flops"
      break
    }
    set found [scan_successors $net]
    if {[llength $found] != 1} {
      set names {}
      foreach item $found {
        lappend names [expr {[lindex $item 0] eq "flop" ? [[lindex $item 1] getName] : [lindex $item 1]}]
      }
      set problem "[llength $found] successors after $length flops: [lrange $names 0 3]"
      break
    }
    lassign [lindex $found 0] kind target path_inversions path_latches
    incr inversions $path_inversions
    incr latches $path_latches
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        set problem "ends on $target after $length flops"
      }
      break
    }
    if {$length == 0} {
      set first [$target getName]
    }
    set last [$target getName]
    dict set on_chain $last 1
    incr length
    incr inversions
    set net [[$target findITerm QN] getNet]
    if {$length > 100000} {
      set problem "loops"
    }
  }
  if {$problem ne ""} {
    puts "chain $chain: $problem"
    incr errors
    puts $report "$chain error"
  } else {
    puts "chain $chain: $length flops, $inversions inversions, $latches lockup latches, $first to $last"
    puts $report "$chain $length [expr {$inversions % 2}] $latches"
    incr chained $length
  }
  incr chain
}
close $report

# Every scan flop on a chain. An unused spare flop has SI, SE and CLK on
# its group's ties (spare_GROUP_low_N) and stays off the chains; one that a
# metal-only change has put to use counts as a scan flop.
proc spare_unused {inst} {
  regexp {^spare_(.+)_sdfh_[0-9]+$} [$inst getName] -> group
  foreach pin {SI SE CLK} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match "spare_${group}_low_*" [$net getName]]} {
      return 0
    }
  }
  return 1
}

set scan_flops 0
set spare_flops 0
set used_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![string match spare_* [$inst getName]]} {
    incr scan_flops
  } elseif {[dict exists $on_chain [$inst getName]] || ![spare_unused $inst]} {
    incr scan_flops
    incr used_flops
  } else {
    incr spare_flops
  }
}
puts "$chained of $scan_flops scan flops on $chain chains, spare flops: $used_flops in use, $spare_flops on none"
if {$errors == 0 && $chained != $scan_flops} {
  puts "[expr {$scan_flops - $chained}] scan flops on no chain"
  incr errors
}

if {$chain == 0 || $errors} {
  puts "chains traced with errors: $errors of $chain"
  exit 1
}
