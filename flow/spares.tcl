# Spare cell groups for metal-only changes

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# mix of one group, tie cells last
set mix {}
foreach entry $::env(BRG_SPARE_MIX) {
  lassign [split $entry :] kind count
  set master [$db findMaster ${kind}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 950 "spares: no master ${kind}_ASAP7_75t_R"
  }
  lappend mix [list [string tolower [regsub {x[0-9p]+$} $kind {}]] $master $count]
}
set tie_master [$db findMaster $::env(BRG_SPARE_TIE)_ASAP7_75t_R]
set tie_count $::env(BRG_SPARE_TIES)
if {$tie_master eq "NULL"} {
  utl::error FLW 950 "spares: no master $::env(BRG_SPARE_TIE)_ASAP7_75t_R"
}
set tie_output ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_output [$mterm getName]
  }
}

# registers by unit, at their global placement
set units {u_ingress u_pack u_crc u_sigstore u_band_buffer u_window u_formatter u_egress u_status}
set registers [dict create]
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend cells [list $x $y]
  if {[string match SDFH* [$master getName]]} {
    set unit [lindex [split [$inst getName] .] 0]
    dict lappend registers $unit [list $x $y]
  }
}

# Each cell belongs to the unit that holds most registers in its 10 um bin;
# the unit groups are shared out by the cells that each unit so gathers.
set bin [expr {10 * $dbu}]
set votes [dict create]
dict for {unit points} $registers {
  foreach point $points {
    lassign $point x y
    dict incr votes "[expr {$x / $bin}],[expr {$y / $bin}],$unit"
  }
}
set owner [dict create]
dict for {key count} $votes {
  lassign [split $key ,] i j unit
  if {![dict exists $owner "$i,$j"] || [lindex [dict get $owner "$i,$j"] 1] < $count} {
    dict set owner "$i,$j" [list $unit $count]
  }
}
set logic [dict create]
foreach unit $units {
  dict set logic $unit 0
}
foreach point $cells {
  lassign $point x y
  set key "[expr {$x / $bin}],[expr {$y / $bin}]"
  if {[dict exists $owner $key]} {
    set unit [lindex [dict get $owner $key] 0]
    if {[dict exists $logic $unit]} {
      dict incr logic $unit
    }
  }
}

# largest remainder, one group at least for each unit
set unit_groups [expr {$::env(BRG_SPARE_GROUPS) - [llength $macros]}]
set total 0
dict for {unit count} $logic {
  incr total $count
}
set shares [dict create]
set given 0
set remainders {}
foreach unit $units {
  set exact [expr {double($unit_groups - [llength $units]) * [dict get $logic $unit] / $total}]
  dict set shares $unit [expr {1 + int($exact)}]
  incr given [expr {1 + int($exact)}]
  lappend remainders [list $unit [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $unit_groups} {
    break
  }
  dict incr shares [lindex $entry 0]
  incr given
}

# k-means of a unit's registers, seeded at quantiles of x
proc cluster {points count} {
  set sorted [lsort -integer -index 0 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $sorted [expr {int((double($k) + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set centres [lmap sum $sums centre $centres {
      lassign $sum sx sy n
      expr {$n > 0 ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}
    }]
  }
  # each centre moves onto its nearest register, so that a group never lands
  # in a gap between two clusters
  return [lmap centre $centres {
    lassign $centre cx cy
    set best {}
    set best_distance Inf
    foreach point $points {
      lassign $point x y
      set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
      if {$distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    set best
  }]
}

# anchors: beside each macro's signal pins, then over the units
# The RAMs' and register files' pins all lie on one edge, west at R0 and
# east at MY.
set anchors {}
set halo_x [expr {round($::env(BRG_SPARE_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(BRG_SPARE_HALO_Y) * $dbu)}]
foreach macro [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $macros] {
  set low Inf
  set high -Inf
  foreach mterm [[$macro getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set low [expr {min($low, [$geometry yMin])}]
        set high [expr {max($high, [$geometry yMax])}]
      }
    }
  }
  set box [$macro getBBox]
  set y [expr {[$box yMin] + int($low + $high) / 2}]
  set reach [expr {$halo_x + 2 * $dbu}]
  if {[$macro getOrient] eq "R0"} {
    set x [expr {[$box xMin] - $reach}]
  } elseif {[$macro getOrient] eq "MY"} {
    set x [expr {[$box xMax] + $reach}]
  } else {
    utl::error FLW 956 "spares: [$macro getName] is [$macro getOrient], neither R0 nor MY"
  }
  regexp {(sig_bank[0-9]+|band[0-9]+_bank[0-9]+|fifo_ram[0-9]+)} [$macro getName] -> tag
  lappend anchors [list [string map {_ {}} $tag] [list $x $y] [$macro getName]]
}
foreach unit $units {
  if {![dict exists $registers $unit]} {
    utl::error FLW 951 "spares: no registers of $unit"
  }
  set index 0
  foreach centre [cluster [dict get $registers $unit] [dict get $shares $unit]] {
    lappend anchors [list "[string range $unit 2 end]$index" $centre $unit]
    incr index
  }
}

# Blocked spans by row: macros with their row halo, tap and end cells,
# and every fixed cell, spares included as they are placed.
# ORFS sources hooks inside a procedure, so what the procedures below share
# lives in the global namespace.
set ::spare_core [$block getCoreArea]
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core $::spare_core
set row_height $::spare_row_height
set ::spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
    [lindex [$row getOrigin] 0] [[$row getSite] getWidth]]
}
set ::spare_blocked [dict create]
proc block_box {x1 y1 x2 y2} {
  set bottom [$::spare_core yMin]
  set first [expr {max(0, ($y1 - $bottom) / $::spare_row_height)}]
  set last [expr {($y2 - 1 - $bottom) / $::spare_row_height}]
  for {set k $first} {$k <= $last} {incr k} {
    dict lappend ::spare_blocked [expr {$bottom + $k * $::spare_row_height}] [list $x1 $x2]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    block_box [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  } elseif {[$master getType] ne "CORE" || [$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# a span of the given width at x in row y, on the site grid and clear
proc span_free {y x width} {
  if {![dict exists $::spare_rows $y]} {
    return ""
  }
  foreach segment [dict get $::spare_rows $y] {
    lassign $segment left right orient origin site
    if {($x - $origin) % $site != 0 || $x < $left || $x + $width > $right} {
      continue
    }
    if {[dict exists $::spare_blocked $y]} {
      foreach span [dict get $::spare_blocked $y] {
        lassign $span x1 x2
        if {$x < $x2 && $x1 < $x + $width} {
          return ""
        }
      }
    }
    return $orient
  }
  return ""
}

# The group fills two rows, the widest cells first into the shorter row.
set members {}
foreach entry $mix {
  lassign $entry kind master count
  for {set i 0} {$i < $count} {incr i} {
    lappend members [list $kind $i $master]
  }
}
for {set i 0} {$i < $tie_count} {incr i} {
  lappend members [list tie $i $tie_master]
}
set lanes {{} {}}
set widths {0 0}
foreach member [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}
}}} $members] {
  set lane [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset lanes $lane [concat [lindex $lanes $lane] [list $member]]
  lset widths $lane [expr {[lindex $widths $lane] + [[lindex $member 2] getWidth]}]
}
set width [tcl::mathfunc::max {*}$widths]

# nearest clear place to each anchor, searched outwards over rows and sites
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set offsets {}
for {set dr -40} {$dr <= 40} {incr dr} {
  for {set dx -120} {$dx <= 120} {incr dx} {
    lappend offsets [list $dr $dx [expr {hypot($dr * $row_height, $dx * 4 * $site)}]]
  }
}
set offsets [lsort -real -index 2 $offsets]
set created 0
set report {}
set kept_cells {}
set kept_nets {}
foreach anchor $anchors {
  lassign $anchor tag point serves
  lassign $point ax ay
  set base_y [expr {[$core yMin] + (($ay - [$core yMin]) / $row_height) * $row_height}]
  set base_x [expr {$ax - $width / 2}]
  set base_x [expr {$base_x - ($base_x % $site)}]
  set found ""
  foreach offset $offsets {
    lassign $offset dr dx
    set y [expr {$base_y + $dr * $row_height}]
    set x [expr {$base_x + $dx * 4 * $site}]
    set orient_low [span_free $y $x $width]
    set orient_high [span_free [expr {$y + $row_height}] $x $width]
    if {$orient_low ne "" && $orient_high ne ""} {
      set found [list $x $y $orient_low $orient_high]
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 952 "spares: no clear place near group $tag"
  }
  lassign $found x y orient_low orient_high

  # cells, abutted, and the tie nets
  set ties {}
  for {set i 0} {$i < $tie_count} {incr i} {
    lappend ties [odb::dbNet_create $block "spare_${tag}_low_$i"]
  }
  set inputs {}
  set group {}
  foreach lane $lanes row_y [list $y [expr {$y + $row_height}]] orient [list $orient_low $orient_high] {
    set cx $x
    foreach member $lane {
      lassign $member kind index master
      set inst [odb::dbInst_create $block $master "spare_${tag}_${kind}_$index"]
      $inst setOrient $orient
      $inst setLocation $cx $row_y
      $inst setPlacementStatus FIRM
      set cx [expr {$cx + [$master getWidth]}]
      incr created
      if {$kind eq "tie"} {
        [$inst findITerm $tie_output] connect [lindex $ties $index]
        lappend group $inst
        continue
      }
      lappend group $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    block_box $x $row_y [expr {$x + $width}] [expr {$row_y + $row_height}]
  }

  # inputs shared out over the group's tie cells
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $ties [expr {$index % $tie_count}]]
    incr index
  }
  foreach net $ties {
    $net setSigType SIGNAL
    lappend kept_nets $net
  }
  foreach inst $group {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend kept_cells $inst
    }
  }

  # distance from the group's centre to the nearest register or pin edge it serves
  set gx [expr {$x + $width / 2}]
  set gy [expr {$y + $row_height}]
  if {[dict exists $registers $serves]} {
    set reach Inf
    foreach register [dict get $registers $serves] {
      lassign $register rx ry
      set reach [expr {min($reach, hypot($rx - $gx, $ry - $gy))}]
    }
  } else {
    set reach [expr {hypot($ax - $gx, $ay - $gy)}]
  }
  lappend report [list $tag $serves $gx $gy [expr {$reach / $dbu}]]
}

# Spares keep their ties through every repair. Supplies first, because
# global_connect skips dont_touch cells. A dont_touch flop stops the clock
# tree builder (ODB-0370), so the flops are left free and checked instead.
global_connect
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
set limit $::env(BRG_SPARE_REACH)
set far 0
foreach entry $report {
  lassign $entry tag serves gx gy reach
  utl::info FLW 953 [format "spare group %-12s at (%.2f, %.2f) um serves %s from %.2f um" \
    $tag [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] $serves $reach]
  if {$reach > $limit} {
    incr far
  }
}
set shared [join [lmap unit $units {
  format "%s %d (%d cells)" [string range $unit 2 end] [dict get $shares $unit] [dict get $logic $unit]
}] ", "]
utl::info FLW 954 "spares: $created cells in [llength $anchors] groups of [llength $members], [llength $macros] beside macros; unit groups $shared"
if {$far > 0} {
  utl::error FLW 955 "spares: $far groups lie over $limit um from what they serve"
}
