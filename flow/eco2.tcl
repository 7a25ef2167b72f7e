# Release 1.4 metal-only change: the logical patch on release 1.3's final layout
#   BRG_ECO2_PATCH: the patch (eco/eco2/te_both.patch)
#   BRG_ECO_IN, BRG_ECO_OUT: databases in RESULTS_DIR
#
# No cell is added, removed, moved or resized. Spare inputs leave their tie
# nets for live nets, and the nets that the patch changes get guides on M2
# to M5 from the global router, for flow/eco2_route.tcl. A live net that
# only loses a pin keeps its wires, less the stub to that pin, so that nets
# with wires above M5 need no new route.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/$::env(BRG_ECO_IN).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer M5]
set top_level [$top_layer getRoutingLevel]

set report_path $::env(REPORTS_DIR)/5_eco2_patch.txt
set report [open $report_path w]
proc note {text} {
  puts $::report $text
  utl::info FLW 960 $text
}

# Verilog names carry bus brackets that the database escapes
proc find_net {name} {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  return $net
}
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 961 "ECO2: no instance $name"
  }
  return $inst
}
proc find_iterm {pin} {
  set slash [string last / $pin]
  set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 961 "ECO2: no pin $pin"
  }
  return $iterm
}

# highest routing level of a net's wires, 0 without wires
proc top_wire_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set level 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $level} {
        set level [$layer getRoutingLevel]
      }
    }
  }
  return $level
}

# A net and its buffered copies, the layout's form of a synthesis net
proc net_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL" && [$out getNet] ni $copies} {
          lappend copies [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $copies
}

proc distance {iterm inst} {
  lassign [[$iterm getInst] getLocation] x1 y1
  lassign [$inst getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# The copy nearest a spare cell whose wires stay at or under M5
proc nearest_copy {name inst} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    utl::error FLW 962 "ECO2: no net $name in the layout"
  }
  set best ""
  set best_distance 0
  foreach copy [net_copies $net] {
    if {[top_wire_level $copy] > $::top_level} {
      continue
    }
    foreach iterm [$copy getITerms] {
      set d [distance $iterm $inst]
      if {$best eq "" || $d < $best_distance} {
        set best $copy
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 963 "ECO2: every copy of $name has wires above M5"
  }
  return $best
}

proc cut_tie {iterm tie} {
  set net [$iterm getNet]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$net eq "NULL" || [$net getName] ne $tie} {
    utl::error FLW 964 "ECO2: $pin is not on its tie net $tie"
  }
  $iterm disconnect
  dict set ::lost [$net getName] 1
}

proc join_net {iterm net} {
  $iterm connect $net
  dict set ::gained [$net getName] 1
}

# Stub removal
# The router writes each wire as paths of one segment or one via. Paths
# that end nowhere once a pin has left the net are dropped, one end at a
# time, and the rest is written back unchanged. A net that is no longer
# in one piece afterwards fails the stage.
proc wire_paths {net} {
  # patch rectangles, read from the stream, as the decoder gives no
  # rectangle to Tcl: a RECT code with x1 and three operands after it
  set wire [$net getWire]
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {[$wire getOpcode $i] % 32 == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set current {}
  while 1 {
    set op [$decoder next]
    switch $op {
      0 {
        if {[llength $current]} {
          lappend paths $current
        }
        set current [list [$decoder getLayer] [$decoder getWireType]]
      }
      4 {
        lappend current [list point {*}[$decoder getPoint]]
      }
      5 {
        lappend current [list point {*}[$decoder getPoint_ext]]
      }
      7 {
        lappend current [list via [$decoder getTechVia]]
      }
      8 {
        set rects [lassign $rects rect]
        if {$rect eq ""} {
          utl::error FLW 965 "ECO2: [$net getName] has more patch rectangles than its stream holds"
        }
        lappend current [list rect {*}$rect]
      }
      12 {
        break
      }
      default {
        utl::error FLW 965 "ECO2: [$net getName] has wire code $op, which the stub removal does not read"
      }
    }
  }
  if {[llength $current]} {
    lappend paths $current
  }
  set shapes {}
  foreach path $paths {
    set layer [lindex $path 0]
    set items [lrange $path 2 end]
    if {[llength $items] == 2 && [lindex $items 0 0] eq "point" && [lindex $items 1 0] eq "point"} {
      lassign [lindex $items 0] - x1 y1
      lassign [lindex $items 1] - x2 y2
      lappend shapes [list segment $layer $x1 $y1 $x2 $y2 $path]
    } elseif {[llength $items] == 2 && [lindex $items 0 0] eq "point" && [lindex $items 1 0] eq "via"} {
      lassign [lindex $items 0] - x y
      set via [lindex $items 1 1]
      lappend shapes [list via [$via getBottomLayer] $x $y [$via getTopLayer] $path]
    } elseif {[llength $items] == 2 && [lindex $items 0 0] eq "point" && [lindex $items 1 0] eq "rect"} {
      lassign [lindex $items 0] - x y
      lappend shapes [list patch $layer $x $y $path]
    } else {
      utl::error FLW 965 "ECO2: [$net getName] has a path of another form than one segment or one via"
    }
  }
  return $shapes
}

# layer and points where a shape can meet another
proc shape_ends {shape} {
  if {[lindex $shape 0] eq "patch"} {
    lassign $shape - layer x y
    return [list [list $layer $x $y]]
  }
  if {[lindex $shape 0] eq "segment"} {
    lassign $shape - layer x1 y1 x2 y2
    return [list [list $layer $x1 $y1] [list $layer $x2 $y2]]
  }
  lassign $shape - bottom x y top
  return [list [list $bottom $x $y] [list $top $x $y]]
}

proc shape_touches {shape end} {
  lassign $end layer x y
  if {[lindex $shape 0] eq "patch"} {
    return 0
  }
  if {[lindex $shape 0] eq "segment"} {
    lassign $shape - own x1 y1 x2 y2
    return [expr {$own eq $layer && $x >= min($x1, $x2) && $x <= max($x1, $x2)
      && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
  }
  lassign $shape - bottom vx vy top
  return [expr {($bottom eq $layer || $top eq $layer) && $vx == $x && $vy == $y}]
}

proc at_pin {end pins} {
  lassign $end layer x y
  foreach box $pins {
    lassign $box lx ly hx hy
    if {$x >= $lx && $x <= $hx && $y >= $ly && $y <= $hy && [$layer getRoutingLevel] <= 2} {
      return 1
    }
  }
  return 0
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc prune_stubs {net} {
  set shapes [wire_paths $net]
  set pins [pin_boxes $net]
  set before [llength $shapes]
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    for {set i 0} {$i < [llength $shapes]} {incr i} {
      set shape [lindex $shapes $i]
      set open 0
      foreach end [shape_ends $shape] {
        if {[at_pin $end $pins]} {
          continue
        }
        set met 0
        for {set j 0} {$j < [llength $shapes] && !$met} {incr j} {
          if {$j != $i && [shape_touches [lindex $shapes $j] $end]} {
            set met 1
          }
        }
        if {!$met} {
          set open 1
        }
      }
      if {$open} {
        set changed 1
      } else {
        lappend kept $shape
      }
    }
    set shapes $kept
  }

  # one piece, reaching every pin
  set first 0
  while {[lindex $shapes $first 0] eq "patch"} {
    incr first
  }
  set reached [list $first]
  set queue [list $first]
  while {[llength $queue]} {
    set queue [lassign $queue i]
    foreach end [shape_ends [lindex $shapes $i]] {
      for {set j 0} {$j < [llength $shapes]} {incr j} {
        if {$j ni $reached && [shape_touches [lindex $shapes $j] $end]} {
          lappend reached $j
          lappend queue $j
        }
      }
    }
  }
  set tree 0
  foreach shape $shapes {
    if {[lindex $shape 0] ne "patch"} {
      incr tree
    }
  }
  if {[llength $reached] != $tree} {
    return {}
  }
  foreach box $pins {
    set found 0
    foreach shape $shapes {
      foreach end [shape_ends $shape] {
        if {[at_pin $end [list $box]]} {
          set found 1
        }
      }
    }
    if {!$found} {
      return {}
    }
  }

  return [list [expr {$before - [llength $shapes]}] $shapes]
}

proc write_wire {net shapes} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach shape $shapes {
    set path [lindex $shape end]
    $encoder newPath [lindex $path 0] [lindex $path 1]
    foreach item [lrange $path 2 end] {
      if {[lindex $item 0] eq "point"} {
        $encoder addPoint {*}[lrange $item 1 end]
      } elseif {[lindex $item 0] eq "rect"} {
        $encoder addRect {*}[lrange $item 1 end]
      } else {
        $encoder addTechVia [lindex $item 1]
      }
    }
  }
  $encoder end
}

# Patch
set lines {}
set file [open $::env(BRG_ECO2_PATCH)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend lines $line
  }
}
close $file

# Spares: as release 1.3 left them, inputs tied and outputs open
set spares [dict create]
foreach line $lines {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  lassign $line - name master function
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 966 "ECO2: $name is [[$inst getMaster] getName], not $master"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] || ![string match spare_*_low_* [$net getName]]} {
      utl::error FLW 967 "ECO2: $name is in use ([[$iterm getMTerm] getName] on [$net getName])"
    }
  }
  $inst setDoNotTouch 0
  dict set spares $name $inst
  note "spare $name ($master): $function"
}
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# The global router keeps the guides of the database and routes, at the
# end, the nets that the edits make dirty. It takes the layers of the
# flow, since it reads the kept wires of a dirty net and stops on one
# above its top layer, with no capacity left on M6 and M7.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M6-M7 1.0
global_route -start_incremental

set lost [dict create]
set gained [dict create]

# new nets
foreach line $lines {
  if {[lindex $line 0] ne "net"} {
    continue
  }
  lassign $line - name driver function
  if {[find_net $name] ne "NULL"} {
    utl::error FLW 968 "ECO2: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  join_net [find_iterm $driver] $net
  note "net $name from $driver: $function"
}

# spare inputs
foreach line $lines {
  if {[lindex $line 0] ne "pin"} {
    continue
  }
  lassign $line - pin name tie
  set iterm [find_iterm $pin]
  set net [find_net $name]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    utl::error FLW 962 "ECO2: no net $name for $pin"
  }
  set new_net [expr {[dict exists $gained [$net getName]] && [$net getWire] eq "NULL"}]
  if {!$new_net} {
    set net [nearest_copy $name [$iterm getInst]]
  }
  cut_tie $iterm $tie
  join_net $iterm $net
  note "pin $pin: $tie cut, on [$net getName][expr {[$net getName] ne $name && [$net getName] ne [string map {[ \\[ ] \\]} $name] ? " (a buffered copy of $name)" : ""}]"
}

# live inputs moved
foreach line $lines {
  if {[lindex $line 0] ne "move"} {
    continue
  }
  lassign $line - pin name old
  set iterm [find_iterm $pin]
  set was [$iterm getNet]
  set old_net [find_net $old]
  if {$was eq "NULL" || $old_net eq "NULL" || $was ni [net_copies $old_net]} {
    utl::error FLW 969 "ECO2: $pin is not on $old or a buffered copy of it"
  }
  $iterm disconnect
  dict set lost [$was getName] 1
  join_net $iterm [find_net $name]
  note "move $pin: from [$was getName] to $name"
}

# clock
foreach line $lines {
  if {[lindex $line 0] ne "clock"} {
    continue
  }
  lassign $line - pin register tie
  set iterm [find_iterm $pin]
  set clock [[[find_inst $register] findITerm CLK] getNet]
  cut_tie $iterm $tie
  join_net $iterm $clock
  note "clock $pin: $tie cut, on [$clock getName], the clock net of $register"
}

# Scan chains as stitched: from each scan_in through buffers, inverters and
# lockup latches to the next SI
proc next_flops {start} {
  set found {}
  set queue [list $start]
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend queue [[$inst findITerm Q] getNet]
      }
    }
  }
  return $found
}

proc scan_chains {} {
  set chains {}
  set index 0
  while {[set port [$::block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set flops {}
    set net [$port getNet]
    while {$net ne "NULL"} {
      set next [next_flops $net]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        utl::error FLW 970 "ECO2: scan chain $index branches after [llength $flops] flops"
      }
      set flop [lindex $next 0]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    lappend chains $flops
    incr index
  }
  return $chains
}

# Stitching
# The new register goes into a chain that is one of the shortest, so the
# eight stay within one flop of each other, in front of the flop nearest
# it, preferring flops on its own clock net, so that the shift path has no
# skew to speak of.
foreach line $lines {
  if {[lindex $line 0] ne "scan"} {
    continue
  }
  lassign $line - name si_tie se_tie
  set spare [find_inst $name]
  set chains [scan_chains]
  set shortest ""
  foreach flops $chains {
    if {$shortest eq "" || [llength $flops] < $shortest} {
      set shortest [llength $flops]
    }
  }
  set clock [[$spare findITerm CLK] getNet]
  set best ""
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    if {[llength $flops] != $shortest} {
      continue
    }
    for {set i 1} {$i < [llength $flops]} {incr i} {
      set flop [lindex $flops $i]
      set same [expr {[[$flop findITerm CLK] getNet] eq $clock}]
      set d [distance [$flop findITerm SI] $spare]
      set key [expr {(1 - $same) * 1000000000 + $d}]
      if {$best eq "" || $key < [lindex $best 0]} {
        set best [list $key $chain $i $flop]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 971 "ECO2: no scan chain to stitch $name into"
  }
  lassign $best key chain position flop
  set si [$flop findITerm SI]
  set link [$si getNet]
  set enable [[$flop findITerm SE] getNet]
  set output [[$spare findITerm QN] getNet]

  cut_tie [$spare findITerm SI] $si_tie
  join_net [$spare findITerm SI] $link
  cut_tie [$spare findITerm SE] $se_tie
  join_net [$spare findITerm SE] $enable
  $si disconnect
  dict set lost [$link getName] 1
  join_net $si $output
  set lengths {}
  foreach flops $chains {
    lappend lengths [llength $flops]
  }
  note "scan $name: chain $chain (lengths $lengths), after flop $position of the chain, in front of [$flop getName] ([expr {$key >= 1000000000 ? "another clock net" : "the same clock net"}], [expr {($key % 1000000000) / 1000.0}] um apart); SI on [$link getName], SE on [$enable getName], $si_tie and $se_tie cut"
}

# Nets to route
# A net that gained a pin is routed again, so its wires must stay under M6.
# One that only lost pins keeps its wires less the stubs, or is routed
# again when that leaves it in pieces.
set route [dict create]
set stubs [dict create]
foreach name [lsort [dict keys $gained]] {
  set net [find_net $name]
  if {[top_wire_level $net] > $top_level} {
    utl::error FLW 972 "ECO2: $name gains a pin but has wires above M5"
  }
  dict set route $name 1
}
foreach name [lsort [dict keys $lost]] {
  if {[dict exists $route $name]} {
    continue
  }
  set net [find_net $name]
  set pruned [prune_stubs $net]
  if {[llength $pruned]} {
    dict set stubs $name [lindex $pruned 1]
    note "stub $name: [lindex $pruned 0] wire paths removed, the rest kept"
  } elseif {[top_wire_level $net] > $top_level} {
    utl::error FLW 973 "ECO2: $name loses a pin, is in pieces without its stub and has wires above M5"
  } else {
    dict set route $name 1
    note "stub $name: in pieces without its stub, routed again"
  }
}
proc eco_nets_touching {block insts skip} {
  set bin 2000
  set grid [dict create]
  foreach inst $insts {
    set master [$inst getMaster]
    set boxes [$master getObstructions]
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          lappend boxes {*}[$mpin getGeometry]
          lappend pins {*}[$mpin getGeometry]
        }
      }
    }
    lassign [$inst getOrigin] ox oy
    set orient [$inst getOrient]
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M1 V1 M2}} {
        continue
      }
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      switch $orient {
        R0 {}
        MX {lassign [list [expr {-$y2}] [expr {-$y1}]] y1 y2}
        MY {lassign [list [expr {-$x2}] [expr {-$x1}]] x1 x2}
        R180 {
          lassign [list [expr {-$x2}] [expr {-$x1}]] x1 x2
          lassign [list [expr {-$y2}] [expr {-$y1}]] y1 y2
        }
        default {
          utl::error FLW 895 "ECO: [$inst getName] is placed $orient"
        }
      }
      set targets [list $layer]
      if {[$layer getName] eq "M1" && $box in $pins} {
        set tech [$layer getTech]
        lappend targets [$tech findLayer V1] [$tech findLayer M2]
      }
      foreach target $targets {
        set space [$target getSpacing]
        set rect [list [expr {$ox + $x1 - $space}] [expr {$oy + $y1 - $space}] \
          [expr {$ox + $x2 + $space}] [expr {$oy + $y2 + $space}]]
        lassign $rect lx ly hx hy
        for {set i [expr {$lx / $bin}]} {$i <= $hx / $bin} {incr i} {
          for {set j [expr {$ly / $bin}]} {$j <= $hy / $bin} {incr j} {
            dict lappend grid "[$target getName],$i,$j" $rect
          }
        }
      }
    }
  }

  # shapes of every kept wire, vias by their layers
  set vias [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    set hit 0
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set rects {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set name [$via getName]
          if {![dict exists $vias $name]} {
            set bbox [$via getBBox]
            set parts {}
            foreach box [$via getBoxes] {
              set layer [[$box getTechLayer] getName]
              if {$layer in {M1 V1 M2}} {
                lappend parts [list $layer [expr {[$box xMin] - [$bbox xMin]}] \
                  [expr {[$box yMin] - [$bbox yMin]}] [expr {[$box xMax] - [$bbox xMin]}] \
                  [expr {[$box yMax] - [$bbox yMin]}]]
              }
            }
            dict set vias $name $parts
          }
          set dx [$shape xMin]
          set dy [$shape yMin]
          foreach box [dict get $vias $name] {
            lassign $box layer x1 y1 x2 y2
            lappend rects [list $layer [expr {$dx + $x1}] [expr {$dy + $y1}] \
              [expr {$dx + $x2}] [expr {$dy + $y2}]]
          }
        } else {
          set layer [[$shape getTechLayer] getName]
          if {$layer in {M1 M2}} {
            lappend rects [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
        foreach rect $rects {
          lassign $rect layer lx ly hx hy
          for {set i [expr {$lx / $bin}]} {$i <= $hx / $bin && !$hit} {incr i} {
            for {set j [expr {$ly / $bin}]} {$j <= $hy / $bin && !$hit} {incr j} {
              if {![dict exists $grid "$layer,$i,$j"]} {
                continue
              }
              foreach box [dict get $grid "$layer,$i,$j"] {
                lassign $box x1 y1 x2 y2
                if {$hx > $x1 && $lx < $x2 && $hy > $y1 && $ly < $y2} {
                  set hit 1
                  break
                }
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set touching 0
foreach name [eco_nets_touching $block [dict values $spares] $route] {
  set net [find_net $name]
  if {[top_wire_level $net] > $top_level} {
    utl::error FLW 974 "ECO2: $name touches a used spare's pins but has wires above M5"
  }
  dict set route $name 1
  incr touching
  note "touching $name: its M1, V1 or M2 wires come within spacing of a used spare"
}

foreach name [dict keys $route] {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router drops the wires of every net whose pins changed, so the kept
# wires of the nets that only lost pins are written back after it.
dict for {name shapes} $stubs {
  write_wire [find_net $name] $shapes
}

# every guide of a net to route under M6
foreach name [dict keys $route] {
  set net [find_net $name]
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 975 "ECO2: $name has no guides"
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      utl::error FLW 976 "ECO2: a guide of $name is on [[$guide getLayer] getName]"
    }
  }
}
note "nets: [dict size $route] to route ([dict size $gained] new or with a new pin, $touching touching a used spare), [dict size $stubs] kept less their stubs"

# The used spares keep dont_touch, as every spare had it.
dict for {name inst} $spares {
  if {![string match *sdfh* $name]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(BRG_ECO_OUT).odb
