# Floorplan and scan targets on a placed database; exits 1 on any failure
#   BRG_CHECK_ODB=build/flow/results/asap7/brg/base/3_place.odb \
#   BRG_CHECK_CONFIG=flow/config.mk openroad -exit scripts/check_floorplan.tcl
#
# Optional: BRG_CHECK_TOLERANCE, in points of utilisation (default 2.0).

set root [file normalize [file join [file dirname [info script]] ..]]
set config_file [expr {[info exists ::env(BRG_CHECK_CONFIG)] ? $::env(BRG_CHECK_CONFIG) : [file join $root flow config.mk]}]
set tolerance [expr {[info exists ::env(BRG_CHECK_TOLERANCE)] ? $::env(BRG_CHECK_TOLERANCE) : 2.0}]
set target_utilisation 53.0
set failures 0

proc result {ok what} {
  global failures
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# settings from the flow configuration
set settings {}
set file [open $config_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} {
    puts "FAIL  $config_file sets no $name"
    exit 1
  }
}

read_db $::env(BRG_CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking [file tail $::env(BRG_CHECK_ODB)] against the floorplan and scan targets"

# outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
result [expr {abs($die_width / $die_height - 2.0) < 0.01}] \
  [format "outline %.3f x %.3f um is 2:1 with the long side west to east" $die_width $die_height]

# A spare is in use once an output drives a load or an input leaves the tie
# nets of its own group (spare_GROUP_low_N), as after a metal-only change.
proc spare_in_use {inst} {
  if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL" || [string match "spare_${group}_low_*" [$net getName]]} {
      continue
    }
    if {[$iterm isInputSignal] || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 1
    }
  }
  return 0
}

# utilisation
set macro_area 0.0
set cell_area 0.0
set tap_area 0.0
set macros {}
set cells {}
set spares {unused {0 0.0} used {0 0.0}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {[string match spare_* [$inst getName]]} {
      set kind [expr {[spare_in_use $inst] ? "used" : "unused"}]
      lassign [dict get $spares $kind] count spare_area
      dict set spares $kind [list [incr count] [expr {$spare_area + $area}]]
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * ($macro_area + $cell_area + $tap_area) / $core_area}]
result [expr {abs($utilisation - $target_utilisation) <= $tolerance}] \
  [format "utilisation %.1f%% (macros %.0f, cells %.0f, taps %.0f um2 in %.0f um2) within %.1f of %.0f%%" \
    $utilisation $macro_area $cell_area $tap_area $core_area $tolerance $target_utilisation]
foreach kind {unused used} {
  puts [format "      %-6s spares %4d cells, %5.1f um2 of the cells" $kind {*}[dict get $spares $kind]]
}

# macro row along the south edge
proc macro_named {pattern} {
  global macros
  set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $pattern]
  if {[llength $found] != 1} {
    return ""
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

set row {
  *sig_bank0* MY *sig_bank1* R0
  *band0_bank0* MY *band1_bank0* R0
  *band0_bank1* MY *band1_bank1* R0
  *band0_bank2* MY *band1_bank2* R0
}
set previous_right [um [$core xMin]]
set index 0
foreach {pattern orient} $row {
  set inst [macro_named $pattern]
  if {$inst eq ""} {
    result 0 "one macro matches $pattern"
    continue
  }
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set name [$inst getName]
  result [expr {[$inst getOrient] eq $orient}] "$name is $orient (is [$inst getOrient])"
  result [expr {[$box yMin] == [$core yMin]}] [format "%s sits on the core's south edge (y %.3f)" $name [um [$box yMin]]]
  if {$index % 2 == 0} {
    # back to back with the pair to the west, or flush with the core edge
    result [expr {$left >= $previous_right - 1e-6 && $left - $previous_right < 0.5}] \
      [format "%s starts %.3f um east of its western neighbour" $name [expr {$left - $previous_right}]]
  } else {
    result [expr {$left > $previous_right}] [format "%s faces a %.3f um channel" $name [expr {$left - $previous_right}]]
  }
  set previous_right [um [$box xMax]]
  incr index
}
result [expr {$previous_right <= [um [$core xMax]] && [um [$core xMax]] - $previous_right < 0.5}] \
  [format "macro row ends %.3f um from the core's east edge" [expr {[um [$core xMax]] - $previous_right}]]

# ingress FIFO macros
set strip_bottom [expr {[um [$core yMin]] + 84.0}]
foreach pattern {*u_fifo_ram0* *u_fifo_ram1*} {
  set inst [macro_named $pattern]
  if {$inst eq ""} {
    result 0 "one macro matches $pattern"
    continue
  }
  set box [$inst getBBox]
  result [expr {[$inst getOrient] eq "R0" && [um [$box yMin]] >= $strip_bottom && [um [$box xMax]] < [um [$core xMin]] + 0.25 * [um [$core dx]]}] \
    [format "%s is R0 at the west end of the logic strip (%.3f, %.3f)" [$inst getName] [um [$box xMin]] [um [$box yMin]]]
}

# every macro legal: inside the core, on the grid, placed, apart
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set m4 [$tech findLayer M4]
set m4_tracks {}
foreach track [[$block findTrackGrid $m4] getGridY] {
  dict set m4_tracks $track 1
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  result [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    "$name lies inside the core"
  lassign [$inst getLocation] x y
  result [expr {$x % $grid == 0 && $y % $grid == 0 && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}] \
    "$name is fixed on the manufacturing grid"
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq $m4} {
          set centre [expr {([$geometry yMin] + [$geometry yMax]) / 2 + $y}]
          if {![dict exists $m4_tracks $centre]} {
            incr off_track
          }
        }
      }
    }
  }
  result [expr {$off_track == 0}] "$name has its M4 pins on M4 tracks ($off_track off track)"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      result 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# keep-outs: no standard cell within the row halo of a macro
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * [$block getDbUnitsPerMicron])}]
set intruders 0
set placed 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  incr placed
  set c [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$c xMin] < [$m xMax] + $halo_x && [$m xMin] - $halo_x < [$c xMax] &&
        [$c yMin] < [$m yMax] + $halo_y && [$m yMin] - $halo_y < [$c yMax]} {
      incr intruders
    }
  }
}
result [expr {$placed > 0 && $intruders == 0}] \
  "$placed placed cells keep out of the macro halos ([dict get $settings MACRO_ROWS_HALO_X] x [dict get $settings MACRO_ROWS_HALO_Y] um); $intruders inside"

# pins: edge, layer and order from flow/pins/
set listed {}
foreach {edge layer_name} {west M4 east M4 north M5} {
  set file [open [file join $root flow pins $edge.txt]]
  set names [lsearch -all -inline -not -exact [lmap line [split [read $file] "\n"] { string trim $line }] {}]
  close $file
  set wrong {}
  set positions {}
  foreach name $names {
    dict set listed $name $edge
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend wrong "$name (no pin)"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch $edge {
      west { set on_edge [expr {[$box xMin] == [$die xMin]}]; lappend positions [expr {-[$box yMin]}] }
      east { set on_edge [expr {[$box xMax] == [$die xMax]}]; lappend positions [expr {-[$box yMin]}] }
      north { set on_edge [expr {[$box yMax] == [$die yMax]}]; lappend positions [$box xMin] }
    }
    if {!$on_edge || $layer ne $layer_name} {
      lappend wrong "$name ($layer)"
    }
  }
  result [expr {[llength $wrong] == 0}] "[llength $names] pins on the $edge edge on $layer_name[expr {[llength $wrong] ? ": wrong [join [lrange $wrong 0 5] {, }]" : ""}]"
  result [expr {$positions eq [lsort -integer $positions]}] "$edge pins follow the order of flow/pins/$edge.txt"
}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    lappend unlisted [$bterm getName]
  }
}
result [expr {[llength $unlisted] == 0}] "every signal port is on an edge list[expr {[llength $unlisted] ? ": not [join $unlisted {, }]" : ""}]"

# routing layers
result [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] "signals route no higher than [dict get $settings MAX_ROUTING_LAYER] (M7 wanted)"
set top_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > 7} {
        incr top_signal
      }
    }
  }
}
set top_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > 7 && [$bterm getSigType] ni {POWER GROUND}} {
        incr top_pins
      }
    }
  }
}
result [expr {$top_signal == 0 && $top_pins == 0}] "M8 and M9 carry only power ($top_signal signal shapes, $top_pins signal pins there)"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set on_m9 0
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M9"} {
            incr on_m9
          }
        }
      }
    }
  }
  result [expr {$on_m9 > 0}] "$supply has $on_m9 block pins on M9"
}

# scan chains
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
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

# The chain sinks a net reaches, through any buffers that repair added:
# scan inputs, lockup latch inputs and scan_out ports.
proc chain_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master_name] && $pin eq "SI") || ([string match DLL* $master_name] && $pin eq "D")} {
      lappend sinks [list pin $iterm]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[chain_sinks $next]
      }
    }
  }
  return $sinks
}

set scan_flops {}
set unstitched 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr unstitched
    }
  }
}
if {[llength $scan_flops] == 0} {
  result 0 "scan: no scan flops in the netlist"
} elseif {$unstitched == [llength $scan_flops]} {
  result 0 "scan: [llength $scan_flops] scan flops, none stitched"
} else {
  set seen {}
  set lengths {}
  set crossings_bare 0
  set lockups 0
  set bad_end {}
  set broken {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    # through an input buffer, if the port has one
    set length 0
    set last ""
    set previous_domain ""
    set latched 0
    while {$net ne "NULL"} {
      set sinks [chain_sinks $net]
      if {[llength $sinks] != 1} {
        lappend broken "chain $chain after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $sinks] next stages)"
        break
      }
      lassign [lindex $sinks 0] kind sink
      if {$kind eq "port"} {
        if {[$sink getName] ne "scan_out\[$chain\]"} {
          lappend broken "chain $chain ends on [$sink getName]"
        }
        break
      }
      set inst [$sink getInst]
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set latched 1
        incr lockups
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        lappend broken "chain $chain loops at [$inst getName]"
        break
      }
      dict set seen [$inst getName] $chain
      set domain [clock_domain [$inst findITerm CLK]]
      if {$previous_domain ne "" && $domain ne $previous_domain && !$latched} {
        incr crossings_bare
      }
      set previous_domain $domain
      set latched 0
      set last $inst
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    if {$last ne "" && [string match {*_sync*meta_q*} [$last getName]]} {
      lappend bad_end [$last getName]
    }
  }
  result [expr {[llength $broken] == 0}] "eight chains run scan_in\[i\] to scan_out\[i\][expr {[llength $broken] ? ": [join [lrange $broken 0 4] {; }]" : ""}]"
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result [expr {$longest - $shortest <= 1}] "chains balanced within one flop (lengths [join $lengths {, }])"
  result [expr {[dict size $seen] == [llength $scan_flops]}] "every scan flop is on a chain ([dict size $seen] of [llength $scan_flops])"
  result [expr {$crossings_bare == 0}] "a lockup latch at every change of clock domain ($lockups latches, $crossings_bare changes without one)"
  result [expr {[llength $bad_end] == 0}] "no chain ends on a synchroniser's first stage[expr {[llength $bad_end] ? ": [join $bad_end {, }]" : ""}]"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
