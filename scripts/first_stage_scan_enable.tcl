# Every synchroniser first stage is a scan flop with SE held by scan_en (BRG_ODB)

proc fail {reason} {
  puts "FIRST_STAGE_SE FAIL: $reason"
  exit 1
}

if {![info exists ::env(BRG_ODB)] || $::env(BRG_ODB) eq ""} {
  fail "BRG_ODB is not set"
}
if {![file exists $::env(BRG_ODB)]} {
  fail "no database $::env(BRG_ODB)"
}
read_db $::env(BRG_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(BRG_ODB)"
}

# The single driver of a net: {port name} or {pin iterm}
proc net_driver {net} {
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list pin $iterm]
    }
  }
  return $drivers
}

# Walk from the SE net back to a port. Returns {port inversions} or an
# error string that starts with "!".
proc trace_enable {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "!unconnected net"
    }
    set drivers [net_driver $net]
    if {[llength $drivers] != 1} {
      return "![llength $drivers] drivers on [$net getName]"
    }
    lassign [lindex $drivers 0] kind driver
    if {$kind eq "port"} {
      return [list $driver $inversions]
    }

    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    # HB* are the kit's delay buffers (Y = A), which hold repair puts on
    # the scan enable too
    if {[string match INV* $master_name]} {
      incr inversions
    } elseif {![string match BUF* $master_name] && ![string match HB*xp67_ASAP7_75t_* $master_name]} {
      return "![$inst getName] ($master_name) on [$net getName] is not a buffer or inverter"
    }
    if {[llength $inputs] != 1} {
      return "![$inst getName] ($master_name) has [llength $inputs] inputs"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "!no port within 64 stages"
}

set first_stages {}
foreach inst [$block getInsts] {
  if {[string match {*_sync*meta_q*} [$inst getName]]} {
    lappend first_stages $inst
  }
}
if {[llength $first_stages] == 0} {
  fail "no instance matches *_sync*meta_q*"
}

set failures {}
foreach inst $first_stages {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![string match SDFH* $master_name]} {
    lappend failures "$name is a $master_name, not a scan flop"
    continue
  }

  set enable [$inst findITerm SE]
  set data [$inst findITerm D]
  set scan_in [$inst findITerm SI]
  if {$enable eq "NULL" || $data eq "NULL" || $scan_in eq "NULL"} {
    lappend failures "$name ($master_name) lacks an SE, D or SI pin"
    continue
  }

  set result [trace_enable [$enable getNet]]
  if {[string index $result 0] eq "!"} {
    lappend failures "$name SE: [string range $result 1 end]"
    continue
  }
  lassign $result port inversions
  if {$port ne "scan_en"} {
    lappend failures "$name SE comes from port $port, not scan_en"
  } elseif {$inversions % 2} {
    lappend failures "$name SE has $inversions inversions from scan_en"
  }

  set data_net [$data getNet]
  if {$data_net ne "NULL" && $data_net eq [$scan_in getNet]} {
    lappend failures "$name has D and SI on one net ([$data_net getName])"
  }
}

foreach failure $failures {
  puts "- $failure"
}
if {[llength $failures]} {
  fail "[llength $failures] of [llength $first_stages] first stages, first: [lindex $failures 0]"
}
puts "FIRST_STAGE_SE PASS: [llength $first_stages] first stages"
