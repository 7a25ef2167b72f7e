# Spare cell groups on a placed or final database; exits 1 on any failure
#   BRG_CHECK_ODB=... BRG_CHECK_CONFIG=flow/config.mk openroad -exit scripts/check_spares.tcl
# After a metal-only change, BRG_SPARE_PATCH names its patch (eco/eco2/te_both.patch)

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

# patch lines by kind
# The cell lines are the spares that the change may use. Every other spare
# must still be as placed, tied and open.
set patch ""
set used [dict create]
set patch_nets [dict create]
set patch_pins [dict create]
set patch_moves {}
set patch_scans [dict create]
if {[info exists ::env(BRG_SPARE_PATCH)] && $::env(BRG_SPARE_PATCH) ne ""} {
  set patch $::env(BRG_SPARE_PATCH)
  if {![file exists $patch]} {
    puts "FAIL  no patch $patch"
    exit 1
  }
  set fields {cell 4 net 4 pin 4 move 4 clock 4 scan 4}
  set file [open $patch]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[catch {llength $line} length] || ![dict exists $fields [lindex $line 0]]
        || $length != [dict get $fields [lindex $line 0]]} {
      puts "FAIL  [file tail $patch] line $number does not read as a patch line: $line"
      exit 1
    }
    lassign $line kind first second third
    switch $kind {
      cell {dict set used $first $second}
      net {dict set patch_nets $second $first}
      pin {dict set patch_pins $first [list pin $second $third]}
      clock {dict set patch_pins $first [list clock $second $third]}
      move {lappend patch_moves [list $first $second $third]}
      scan {
        dict set patch_scans $first [list $second $third]
        dict set patch_pins $first/SI [list scan_in "" $second]
        dict set patch_pins $first/SE [list scan_enable "" $third]
      }
    }
  }
  close $file
  if {[dict size $used] == 0} {
    puts "FAIL  [file tail $patch] has no cell line"
    exit 1
  }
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

# "" for an input on a tie cell of its own group, whose net is dont_touch
proc tie_problem {iterm tag} {
  set net [$iterm getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]
      }
    }
  }
  if {![string match "spare_${tag}_tie_*" $driver]} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not tied within its group"
  }
  if {![$net isDoNotTouch]} {
    return "[$net getName] is not dont_touch"
  }
  return ""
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

  # inputs on the group's own tie cells, outputs open, repairs kept off;
  # the patch's spares are checked on lines of their own below
  foreach inst $members {
    set is_tie [expr {[[$inst getMaster] getName] eq $tie_master}]
    if {!$is_tie && ![string match SDFH* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend problems "[$inst getName] is not dont_touch"
    }
    if {$is_tie || [dict exists $used [$inst getName]]} {
      continue
    }
    set in_use 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
          set in_use 1
        }
        continue
      }
      set problem [tie_problem $iterm $tag]
      if {$problem ne ""} {
        lappend problems $problem
        set in_use [expr {$in_use || [string match "*not tied within its group" $problem]}]
      }
    }
    if {$in_use && $patch ne ""} {
      lappend problems "[$inst getName] is in use but has no cell line in [file tail $patch]"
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

# Spares in use

# The patch gives Verilog names, whose bus brackets the database escapes.
proc find_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet $name]
  }
  return $net
}

proc find_iterm {pin} {
  set slash [string last / $pin]
  set name [string range $pin 0 [expr {$slash - 1}]]
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

# a synthesis net and the copies that buffers and delay cells made of it
proc net_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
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

proc net_drivers {net} {
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers port:[$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]:[[[$iterm getInst] getMaster] getName]
    }
  }
  return $drivers
}

# the port behind a net through buffers, delay cells and an even number of
# inverters, or "" if there is none
proc source_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} {
      return ""
    }
    lassign [split [lindex $drivers 0] :] name master
    if {$name eq "port"} {
      return [expr {$inversions % 2 ? "" : $master}]
    }
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[[[ord::get_db_block] findInst $name] findITerm A] getNet]
  }
  return ""
}

# whether a scan output reaches the next SI or a scan_out port
proc reaches_scan_in {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return 1
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend queue [[[$iterm getInst] findITerm Q] getNet]
      }
    }
  }
  return 0
}

dict for {name master} $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^spare_(.+)_([a-z0-9]+)_([0-9]+)$} $name -> tag]} {
    result 0 "$name of [file tail $patch] is no spare of the database"
    continue
  }
  set problems {}
  set notes {}
  if {[[$inst getMaster] getName] ne $master} {
    lappend problems "is [[$inst getMaster] getName], not $master"
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]

    # outputs drive the patch's new nets, or nothing
    if {[$iterm isOutputSignal]} {
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {[dict exists $patch_nets $name/$pin]} {
        set want [dict get $patch_nets $name/$pin]
        if {$net eq "NULL" || $net ne [find_net $want]} {
          lappend problems "$pin on $net_name, not $want"
        } elseif {$loads == 0} {
          lappend problems "$pin drives nothing on $want"
        } elseif {[llength [net_drivers $net]] != 1} {
          lappend problems "$want has [llength [net_drivers $net]] drivers"
        } else {
          lappend notes "$pin drives $want ($loads load[expr {$loads == 1 ? "" : "s"}])"
          set live 1
        }
      } elseif {$loads > 0} {
        lappend problems "$pin drives $net_name, which is not in the patch"
      }
      continue
    }

    # inputs that the patch leaves alone stay on their tie
    if {![dict exists $patch_pins $name/$pin]} {
      set problem [tie_problem $iterm $tag]
      if {$problem ne ""} {
        lappend problems $problem
      } else {
        lappend notes "$pin tied"
      }
      continue
    }
    lassign [dict get $patch_pins $name/$pin] kind want tie
    if {$net_name eq $tie} {
      lappend problems "$pin is still on $tie"
      continue
    }
    switch $kind {
      pin {
        set target [find_net $want]
        if {$target eq "NULL"} {
          lappend problems "no net $want for $pin"
        } elseif {$net eq "NULL" || $net ni [net_copies $target]} {
          lappend problems "$pin on $net_name, neither $want nor a buffered copy of it"
        } elseif {$net ne $target} {
          lappend notes "$pin on $net_name (a copy of $want)"
        } else {
          lappend notes "$pin on $net_name"
        }
      }
      clock {
        set register [find_iterm $want/CLK]
        if {$register eq "NULL" || [$register getNet] eq "NULL"} {
          lappend problems "no clock pin $want/CLK for $pin"
        } elseif {$net ne [$register getNet]} {
          lappend problems "$pin on $net_name, not on [[$register getNet] getName], the clock net of $want"
        } else {
          lappend notes "$pin on the clock net $net_name"
        }
      }
      scan_in {
        set drivers [expr {$net eq "NULL" ? {} : [net_drivers $net]}]
        if {[llength $drivers] != 1 || [string match *:TIE* [lindex $drivers 0]]} {
          lappend problems "$pin on $net_name, which no live cell drives"
        } else {
          lappend notes "$pin on $net_name"
        }
      }
      scan_enable {
        if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
          lappend problems "$pin on $net_name, which does not follow scan_en"
        } else {
          lappend notes "$pin on $net_name"
        }
      }
    }
    set live 1
  }
  if {[dict exists $patch_scans $name]} {
    set output [$inst findITerm QN]
    if {$output eq "NULL" || ![reaches_scan_in [$output getNet]]} {
      lappend problems "QN reaches no scan-in and no scan_out"
    }
  }
  if {!$live} {
    lappend problems "still tied and open"
  }
  result [expr {[llength $problems] == 0}] "used $name ($master): [join [expr {[llength $problems] ? $problems : $notes}] {, }]"
}

# live pins moved to the patch's nets
foreach move $patch_moves {
  lassign $move pin want old
  set iterm [find_iterm $pin]
  set target [find_net $want]
  if {$iterm eq "NULL" || $target eq "NULL"} {
    result 0 "moved $pin: no such pin or no net $want"
  } elseif {[$iterm getNet] ne $target} {
    result 0 "moved $pin on [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}], not $want"
  } else {
    result 1 "moved $pin from $old to $want"
  }
}

# A patch line whose spare has no cell line is never held against the
# layout above, so the line itself fails.
set unlisted [dict create]
foreach pin [concat [dict keys $patch_pins] [dict keys $patch_nets]] {
  set name [lindex [split $pin /] 0]
  if {[string match spare_* $name] && ![dict exists $used $name]} {
    dict set unlisted $name 1
  }
}
foreach name [dict keys $unlisted] {
  result 0 "[file tail $patch] connects $name, which has no cell line"
}

if {$failures > 0} {
  puts "CHECK_SPARES FAIL: $failures failures"
  exit 1
}
if {$patch eq ""} {
  puts "CHECK_SPARES PASS: $count cells in [dict size $groups] groups"
} else {
  puts "CHECK_SPARES PASS: $count cells in [dict size $groups] groups, [dict size $used] in use as [file tail $patch] has them"
}
