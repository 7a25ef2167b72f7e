# Checks on the placed design for every landing (make ci-place)
#
# With BRG_CI_SDC set, only that constraint file's names are checked, and
# its endpoints too unless BRG_CI_NAMES_ONLY is 1, against the slow corner's
# Liberty. This serves the sign-off modes.

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
if {[info exists ::env(BRG_CI_SDC)]} {
  set sdc_file $::env(BRG_CI_SDC)
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
  }
} else {
  set sdc_file $::env(BRG_SDC_FILE)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

# constraints: every name must match
namespace eval ci {
  variable unmatched {}
}
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename $command ::ci::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::ci::COMMAND {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::ci::unmatched "COMMAND $args"
    }
    return $result
  }]
}
source $sdc_file
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::ci::$command ::$command
}
foreach query $::ci::unmatched {
  puts "SDC query matches nothing: $query"
}
if {[llength $::ci::unmatched]} {
  puts "CI FAIL: [file tail $sdc_file]: [llength $::ci::unmatched] constraint queries match nothing"
  exit 1
}
if {[info exists ::env(BRG_CI_NAMES_ONLY)] && $::env(BRG_CI_NAMES_ONLY)} {
  puts "CI: every name in [file tail $sdc_file] matches"
  exit 0
}

# unconstrained endpoints, unclocked registers, loops
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]

# Spare flops have their clock pin tied low (flow/spares.tcl), so they are
# the one kind of unclocked register that may stand.
set kept {}
set others {}
set section ""
set spare_clocks 0
foreach line [split $setup_report "\n"] {
  if {![string match " *" $line]} {
    set section [expr {[string match "*unclocked register/latch pin*" $line] ? "unclocked" : ""}]
    if {$section eq ""} {
      lappend kept $line
    }
    continue
  }
  if {$section ne "unclocked"} {
    lappend kept $line
    continue
  }
  set driver ""
  if {[regexp {^\s+(spare_\S+_sdfh_[0-9]+)/CLK$} $line -> name]} {
    foreach iterm [[[[$block findInst $name] findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
  }
  if {[string match spare_*_tie_* $driver]} {
    incr spare_clocks
  } else {
    lappend others $line
  }
}
if {[llength $others] > 0} {
  set kept [concat [list "Warning: [llength $others] unclocked register/latch pins other than spare flops."] $others $kept]
}
set setup_report [string trim [join $kept "\n"]]
puts "check_setup: $spare_clocks spare flop clock pins tied low, left out"
if {$setup_report ne ""} {
  puts $setup_report
  lappend failures "check_setup reports problems"
}
if {[info exists ::env(BRG_CI_SDC)]} {
  if {[llength $failures]} {
    puts "CI FAIL: [file tail $sdc_file]: [join $failures {; }]"
    exit 1
  }
  puts "CI: [file tail $sdc_file] matches the netlist and leaves no endpoint unconstrained"
  exit 0
}

# OpenSTA's multiple-clock check walks the clock network without the case
# analysis, so it counts scan_clk at every register though the muxes stop
# it. Timing paths see one clock per register, so this is printed only.
check_setup -verbose -multiple_clock > $::env(LOG_DIR)/ci_multiple_clocks.txt

# macros and cells legally placed
if {[catch {check_placement -verbose} message]} {
  puts $message
  lappend failures "check_placement fails"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
}

# clock muxes and gates as the RTL wrote them
foreach domain {core pix dsi} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match u_${domain}_clock_mux* [$inst getName]]} {
      lappend found [regsub {x\d.*$} [[$inst getMaster] getName] {}]
    }
  }
  if {[lsort $found] ne {AO22 INV}} {
    lappend failures "u_${domain}_clock_mux holds [join $found {, }], not one AO22 and one INV"
  }
}

# supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $unconnected]} {
  puts "Unconnected supply pins: [join [lrange $unconnected 0 19] {, }]"
  lappend failures "[llength $unconnected] supply pins are unconnected"
}
# The grid and its fixed instances (macros, taps) only: the standard cells'
# supply pins are checked by net above, and their rows put them under the
# rails. The full check takes 45 s a net here.
source $::env(BRG_FLOW_DIR)/layer_rc.tcl
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts $message
    lappend failures "check_power_grid fails on $net"
  }
}

# timing after placement, for the record: worst slack and total negative
# slack of each clock, setup at the slow corner and hold at the fast one
foreach {check corner} {max slow min fast} {
  foreach clock {core_clk pix_clk dsi_clk scan_clk} {
    set worst ""
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $check -corner $corner -path_group $clock \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
      incr count
    }
    foreach path [find_timing_paths -path_delay $check -corner $corner -path_group $clock] {
      set worst [format %.1f [sta::time_sta_ui [$path slack]]]
    }
    puts [format "timing %-5s %-4s %-8s worst %8s ps  TNS %10.1f ps  %d failing endpoints" \
      [expr {$check eq "max" ? "setup" : "hold"}] $corner $clock $worst $total $count]
  }
}

report_checks -path_delay max -corner slow -path_group core_clk -group_path_count 5 -format end

# cell mix
set count 0
set spares 0
set area 0.0
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr count
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / 1e6}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
}
puts [format "cells %d of the core class (%d spares in all, ties included), area %.0f um2; LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $count $spares $area \
  [expr {100.0 * $flavour(L) / $count}] [expr {100.0 * $flavour(R) / $count}] [expr {100.0 * $flavour(SL) / $count}]]

if {[llength $failures]} {
  foreach failure $failures {
    puts "CI FAIL: $failure"
  }
  exit 1
}
puts "CI: constraints, placement and supplies pass"
