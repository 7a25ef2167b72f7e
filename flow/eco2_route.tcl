# Release 1.4 detailed route: the nets without wires, on M2 to M5, every
# other wire kept
#   BRG_ECO_IN, BRG_ECO_OUT: databases in RESULTS_DIR

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/$::env(BRG_ECO_IN).odb
set block [ord::get_db_block]

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Hide the guides of every net that has its wires
# Given guides, the router takes a net as its own to route again, over its
# kept wires (flow/eco_route.tcl).
set hidden [dict create]
set to_route {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getGuides]] > 0} {
      lappend to_route [$net getName]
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
utl::info FLW 977 "ECO2 route: [llength $to_route] nets to route, [dict size $hidden] nets keep their wires"

# Kept wires of nets with a non-default rule
# On r23's database the router wrote back 19 kept clock nets near the new
# routes without their TAPER segments, which widens them to the rule's
# width, so their wires are copied here and put back where they differ.
proc wire_stream {wire} {
  set stream {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend stream [$wire getOpcode $i] [$wire getData $i]
  }
  return $stream
}
set saved [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set saved [$net getName] [list $copy [wire_stream [$net getWire]]]
  }
}

# Route
set report $::env(REPORTS_DIR)/5_eco2_route_drc.rpt
file delete $report
set_routing_layers -signal M2-M5 -clock M2-M5
set droute_args [list -verbose 1 -droute_end_iter $::env(BRG_ECO_ROUTE_ITER)]
if {[info exists ::env(OR_SEED)]} {
  lappend droute_args -or_seed $::env(OR_SEED)
}
detailed_route -output_drc $report {*}$droute_args
if {![file exists $report]} {
  utl::error FLW 978 "ECO2 route: the router wrote no report $report"
}
set file [open $report]
set left [regexp -all -line {^violation type:} [read $file]]
close $file
utl::info FLW 979 "ECO2 route: $left violations"

set restored 0
dict for {name entry} $saved {
  lassign $entry copy stream
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" || [wire_stream [$net getWire]] ne $stream} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append $copy
    if {[wire_stream [$net getWire]] ne $stream} {
      utl::error FLW 982 "ECO2 route: the kept wires of $name could not be put back"
    }
    incr restored
  }
  odb::dbWire_destroy $copy
}
utl::info FLW 983 "ECO2 route: kept wires of $restored nets with a non-default rule put back as they were"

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

# every routed net has wires, and no cell changed
set open 0
foreach name $to_route {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr open
    utl::warn FLW 980 "ECO2 route: $name has no wires"
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {[dict size $cells_before] != [llength [$block getInsts]]} {
  incr changed
}

check_antennas -report_file $::env(REPORTS_DIR)/5_eco2_antennas.log
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(BRG_ECO_OUT).odb
if {$open > 0 || $changed > 0 || $left > 0} {
  utl::error FLW 981 "ECO2 route: $left router violations, $open nets without wires, $changed cells changed"
}
