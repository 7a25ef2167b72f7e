# Clock insertion delay and skew per domain and corner, SRAM pins included
#   sourced after the tree is built, or: make clock-report
#
# It fails where a domain has no propagated sinks, and with
# BRG_CLOCK_STRICT=1 also on a figure over its limit.

if {[[ord::get_db] getChip] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(BRG_REPORT_STAGE).odb $::env(BRG_REPORT_STAGE).sdc
  estimate_parasitics -placement
}

namespace eval clock_tree_report {
  variable insertion_limit 350.0
  variable skew_limit 80.0

  # {corner clock} -> latest arrival of the rising edge at the pin, in ps
  proc arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      set key [list $corner $clock]
      if {![dict exists $found $key] || $time > [dict get $found $key]} {
        dict set found $key $time
      }
    }
    $paths finish
    return $found
  }

  # pin name -> {pin is_sram}; clock gates are part of the tree, not sinks
  proc sinks {} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
      set name [sta::get_full_name $pin]
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {![string match ICG* [$master getName]]} {
        dict set pins $name [list $pin [$master isBlock]]
      }
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach port {clk wclk rclk} {
        if {[$inst findITerm $port] ne "NULL"} {
          set name "[$inst getName]/$port"
          dict set pins $name [list [sta::find_pin $name] 1]
        }
      }
    }
    return $pins
  }

  proc run {} {
    variable insertion_limit
    variable skew_limit
    sta::worst_slack_cmd max
    set table {}
    set macro_table {}
    dict for {name entry} [sinks] {
      lassign $entry pin is_macro
      dict for {key time} [arrivals $pin] {
        dict lappend table $key $time
        if {$is_macro} {
          dict lappend macro_table $key $time
        }
      }
    }

    if {[dict size $table] == 0} {
      error "clock tree report: no propagated clock arrivals; is the tree built?"
    }
    set failed 0
    set over 0
    puts [format "%-8s %-8s %7s %9s %9s %9s %9s  %s" corner clock sinks "min ps" "max ps" "skew ps" "SRAM ps" verdict]
    foreach clock {core_clk pix_clk dsi_clk} {
      foreach corner [lsort -unique [lmap key [dict keys $table] { lindex $key 0 }]] {
        set key [list $corner $clock]
        if {![dict exists $table $key]} {
          puts [format "%-8s %-8s no propagated sinks" $corner $clock]
          set failed 1
          continue
        }
        set times [dict get $table $key]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set skew [expr {$high - $low}]
        set sram "-"
        if {[dict exists $macro_table $key]} {
          set macro_times [dict get $macro_table $key]
          set sram [format "%.0f-%.0f" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
        }
        set verdict "ok"
        if {$high > $insertion_limit || $skew > $skew_limit} {
          set verdict "over"
          set over 1
        }
        puts [format "%-8s %-8s %7d %9.1f %9.1f %9.1f %9s  %s" $corner $clock [llength $times] $low $high $skew $sram $verdict]
      }
    }
    puts "Limits: insertion $insertion_limit ps, skew $skew_limit ps, SRAM clock pins included."
    if {$failed} {
      error "clock tree report: a domain has no propagated sinks"
    }
    if {$over && [info exists ::env(BRG_CLOCK_STRICT)] && $::env(BRG_CLOCK_STRICT)} {
      error "clock tree report: a domain is over its insertion or skew limit"
    }
  }
}

clock_tree_report::run
