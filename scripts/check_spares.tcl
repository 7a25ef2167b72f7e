# Spare cell groups on a placed or final database; exits 1 on any failure
#   BRG_CHECK_ODB=... BRG_CHECK_CONFIG=flow/config.mk openroad -exit scripts/check_spares.tcl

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

# settings
set settings {}
set file [open $::env(BRG_CHECK_CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach name {BRG_SPARE_MIX BRG_SPARE_TIE BRG_SPARE_TIES BRG_SPARE_GROUPS BRG_SPARE_REACH MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} {
    puts "FAIL  $::env(BRG_CHECK_CONFIG) sets no $name"
    exit 1
  }
}
set mix [dict create]
foreach entry [dict get $settings BRG_SPARE_MIX] {
  lassign [split $entry :] kind count
  dict set mix ${kind}_ASAP7_75t_R $count
}
set tie_master [dict get $settings BRG_SPARE_TIE]_ASAP7_75t_R
dict set mix $tie_master [dict get $settings BRG_SPARE_TIES]

if {![file exists $::env(BRG_CHECK_ODB)]} {
  puts "FAIL  no database $::env(BRG_CHECK_ODB)"
  exit 1
}
read_db $::env(BRG_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
puts "Checking the spare groups of [file tail $::env(BRG_CHECK_ODB)]"

# groups by name
set groups [dict create]
set macros {}
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^spare_(.+)_([a-z0-9]+)_([0-9]+)$} $name -> tag kind index]} {
    dict lappend groups $tag $inst
  } elseif {[string match spare_* $name]} {
    result 0 "$name is a spare outside the naming scheme"
  } elseif {[string match SDFH* [$master getName]]} {
    dict lappend registers [lindex [split $name .] 0] [$inst getLocation]
  }
}
set expected_groups [dict get $settings BRG_SPARE_GROUPS]
set group_size [tcl::mathop::+ {*}[dict values $mix]]
set count 0
dict for {tag members} $groups {
  incr count [llength $members]
}
result [expr {[dict size $groups] == $expected_groups && $count == $expected_groups * $group_size}] \
  "[dict size $groups] groups and $count spare cells (planned $expected_groups groups of $group_size)"

set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set reach_limit [dict get $settings BRG_SPARE_REACH]
set widest 0
set total_width 0
dict for {name planned} $mix {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "FAIL  no master $name"
    exit 1
  }
  set widest [expr {max($widest, [$master getWidth])}]
  incr total_width [expr {$planned * [$master getWidth]}]
}

dict for {tag members} [lsort -stride 2 -index 0 $groups] {
  set problems {}

  # the mix
  set found [dict create]
  foreach inst $members {
    dict incr found [[$inst getMaster] getName]
  }
  foreach name [lsort -unique [concat [dict keys $mix] [dict keys $found]]] {
    set want [expr {[dict exists $mix $name] ? [dict get $mix $name] : 0}]
    set have [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    if {$want != $have} {
      lappend problems "$have $name, planned $want"
    }
  }

  # fixed, and together in two rows
  set left Inf
  set right -Inf
  set bottom Inf
  set top -Inf
  foreach inst $members {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
    foreach macro $macros {
      set m [$macro getBBox]
      if {[$box xMin] < [$m xMax] + $halo_x && [$m xMin] - $halo_x < [$box xMax] &&
          [$box yMin] < [$m yMax] + $halo_y && [$m yMin] - $halo_y < [$box yMax]} {
        lappend problems "[$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
  if {$top - $bottom > 2 * $row_height || $right - $left > $total_width / 2 + $widest} {
    lappend problems [format "cells spread over %.2f x %.2f um" \
      [expr {double($right - $left) / $dbu}] [expr {double($top - $bottom) / $dbu}]]
  }

  # inputs on the group's own tie cells, outputs open, repairs kept off
  foreach inst $members {
    set is_tie [expr {[[$inst getMaster] getName] eq $tie_master}]
    if {!$is_tie && ![string match SDFH* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend problems "[$inst getName] is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && !$is_tie} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
        continue
      }
      if {$is_tie} {
        continue
      }
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getName]
          }
        }
      }
      if {![string match "spare_${tag}_tie_*" $driver]} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not tied within its group"
      } elseif {![$net isDoNotTouch]} {
        lappend problems "[$net getName] is not dont_touch"
      }
    }
  }

  # reach: a register of the unit, or the pin edge of the macro
  set gx [expr {($left + $right) / 2.0}]
  set gy [expr {($bottom + $top) / 2.0}]
  set reach Inf
  set serves ""
  set allowance $reach_limit
  foreach macro $macros {
    if {[regexp {(sig_bank[0-9]+|band[0-9]+_bank[0-9]+|fifo_ram[0-9]+)} [$macro getName] -> macro_tag]
        && [string map {_ {}} $macro_tag] eq $tag} {
      set m [$macro getBBox]
      set edge [expr {[$macro getOrient] eq "MY" ? [$m xMax] : [$m xMin]}]
      set dy [expr {max(0, max([$m yMin] - $gy, $gy - [$m yMax]))}]
      set reach [expr {hypot($gx - $edge, $dy)}]
      set serves [$macro getName]
      set allowance [expr {$reach_limit + [dict get $settings MACRO_ROWS_HALO_X] + 2.0}]
    }
  }
  set unit "u_[regsub {[0-9]+$} $tag {}]"
  if {$serves eq "" && [dict exists $registers $unit]} {
    foreach location [dict get $registers $unit] {
      lassign $location rx ry
      set reach [expr {min($reach, hypot($rx - $gx, $ry - $gy))}]
    }
    set serves $unit
  }
  if {$serves eq ""} {
    lappend problems "serves no macro or unit"
  } elseif {$reach / $dbu > $allowance} {
    lappend problems [format "%.2f um from %s" [expr {$reach / $dbu}] $serves]
  }

  set problems [lsort -unique $problems]
  result [expr {[llength $problems] == 0}] [format "group %-12s at (%.2f, %.2f) um, %d cells, %s%s" $tag \
    [expr {$gx / $dbu}] [expr {$gy / $dbu}] [llength $members] $serves \
    [expr {[llength $problems] ? ": [join $problems {; }]" : ""}]]
}

if {$failures > 0} {
  puts "CHECK_SPARES FAIL: $failures failures"
  exit 1
}
puts "CHECK_SPARES PASS: $count cells in [dict size $groups] groups"
