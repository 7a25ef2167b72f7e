# ECO detailed route: the nets without wires, every other wire kept
#   BRG_ECO_IN, BRG_ECO_OUT: databases in RESULTS_DIR
#   BRG_ECO_PASS: 1, or a later pass, which first reopens the nets that the
#   previous pass's violations name and the nets of the cells near them
#   BRG_ECO_ROUTE_PASSES: the last pass, which fails on any violation left
#
# Each pass runs in a session of its own. The router keeps its own copy of
# the design between two detailed_route calls in one session, so a second
# pass there still saw a wire that the first had left and the session had
# since destroyed: r14's last round reported the same two shorts after both
# passes, though the written database no longer held that wire.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/$::env(BRG_ECO_IN).odb
set block [ord::get_db_block]
set pass $::env(BRG_ECO_PASS)
remove_fillers

# violations in a router report: signal nets named, and boxes in microns
proc eco_report {path} {
  set nets [dict create]
  set boxes {}
  set count 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set name [string range $source 4 end]
        if {$name ni {VDD VSS}} {
          dict set nets $name 1
        }
      }
    }
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $file
  if {[llength $boxes] != $count} {
    utl::error FLW 883 "ECO route: $count violations but [llength $boxes] boxes in $path"
  }
  return [list $count [dict keys $nets] $boxes]
}

# Reopen after a pass with violations
# The nets named and every net of the cells within BRG_ECO_RIPUP_HALO um of
# a marker lose their wires. In r11, 19 shorts on M2 between a kept net and
# a net of a new cell stayed while only the two nets of each were routed
# again: the cells' other nets held the pin access.
set report_name 5_eco_route_drc_$::env(BRG_ECO_OUT)
set unit [$block getDbUnitsPerMicron]
set named {}
set boxes {}
set count 0
if {$pass > 1} {
  set previous $::env(REPORTS_DIR)/${report_name}_[expr {$pass - 1}].rpt
  if {![file exists $previous]} {
    utl::error FLW 893 "ECO route pass $pass: no report $previous from the pass before"
  }
  lassign [eco_report $previous] count named boxes
}

# Pins without an access point
# The router can stop with DRT-1231 on the pin of a kept net beside a
# changed cell (r19t: u_sigstore.old_q[413] SI, in iteration 2 of the first
# pass). The pins of a failed attempt come in a file, and their nets and
# the nets of the cells next to them are routed again, as for a marker.
set access_pins 0
if {[info exists ::env(BRG_ECO_ACCESS_FILE)] && [file exists $::env(BRG_ECO_ACCESS_FILE)]} {
  set file [open $::env(BRG_ECO_ACCESS_FILE)]
  foreach line [split [string trim [read $file]] "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set slash [string last / $line]
    set inst_name [string range $line 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$slash < 0 || $inst eq "NULL"} {
      utl::error FLW 896 "ECO route pass $pass: no instance for the pin $line in $::env(BRG_ECO_ACCESS_FILE)"
    }
    set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend named [[$iterm getNet] getName]
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
      [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
    incr access_pins
  }
  close $file
}

if {[llength $named] > 0 || [llength $boxes] > 0} {
  set halo $::env(BRG_ECO_RIPUP_HALO)
  set nets [dict create]
  foreach name $named {
    dict set nets $name 1
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set lx [expr {round(($x1 - $halo) * $unit)}]
    set ly [expr {round(($y1 - $halo) * $unit)}]
    set ux [expr {round(($x2 + $halo) * $unit)}]
    set uy [expr {round(($y2 + $halo) * $unit)}]
    foreach inst [$block getInsts] {
      set ib [$inst getBBox]
      if {[$ib xMax] < $lx || [$ib xMin] > $ux || [$ib yMax] < $ly || [$ib yMin] > $uy} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  set reopened 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr reopened
    }
  }
  utl::info FLW 882 "ECO route pass $pass: $count violations in the pass before, $access_pins pins without access, [llength $named] nets named, $reopened nets reopened with the nets of the cells near them"
}

# Hide the guides of every net that has its wires
# Given every net's guides over the kept wires, the detailed router routed
# every net on top of the old ones (566,207 violations at 30% of its first
# pass on r08).
set hidden [dict create]
set to_route 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getGuides]] > 0} {
      incr to_route
    }
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {[llength $guides] > 0} {
    dict set hidden [$net getName] [lreverse $guides]
    $net clearGuides
  }
}
utl::info FLW 875 "ECO route pass $pass: $to_route nets to route, [dict size $hidden] nets keep their wires"

# Route
set report $::env(REPORTS_DIR)/${report_name}_$pass.rpt
file delete $report
set droute_args [list -verbose 1 -droute_end_iter $::env(BRG_ECO_ROUTE_ITER)]
if {[info exists ::env(OR_SEED)]} {
  lappend droute_args -or_seed $::env(OR_SEED)
}
detailed_route -output_drc $report {*}$droute_args
if {![file exists $report]} {
  utl::error FLW 880 "ECO route: the router wrote no report $report"
}
lassign [eco_report $report] left named boxes
utl::info FLW 881 "ECO route pass $pass: $left violations, [llength $named] nets named"

# Guides back
dict for {name guides} $hidden {
  set net [$block findNet $name]
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper to_term
    set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
    if {$jumper} {
      $new setIsJumper 1
    }
    if {$to_term} {
      $new setIsConnectedToTerm 1
    }
  }
}

# every net with two pins or more has wires
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
      && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr open
    utl::warn FLW 876 "ECO route: [$net getName] has no wires"
  }
}
if {$open > 0} {
  utl::error FLW 877 "ECO route: $open nets without wires"
}

check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(BRG_ECO_OUT).odb
if {$left > 0 && $pass >= $::env(BRG_ECO_ROUTE_PASSES)} {
  utl::error FLW 894 "ECO route: $left router violations left after the last pass ([file tail $report])"
}
