# Cells and the changed nets' wires in a window of the final layout, for scripts/eco2_picture.py
# Env: BRG_ODB, BRG_PATCH_REPORT (5_eco2_patch.txt), BRG_WINDOW (x0 y0 x1 y1 in um), BRG_BOXES

read_db $::env(BRG_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign $::env(BRG_WINDOW) wx0 wy0 wx1 wy1
set wx0 [expr {round($wx0 * $unit)}]
set wy0 [expr {round($wy0 * $unit)}]
set wx1 [expr {round($wx1 * $unit)}]
set wy1 [expr {round($wy1 * $unit)}]

# spares that the patch uses, and the nets that it changed
set used [dict create]
set nets [dict create]
set report [open $::env(BRG_PATCH_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^spare (\S+) } $line -> name]} {
    dict set used $name 1
  } elseif {[regexp {^net (\S+) from } $line -> name]} {
    dict set nets $name 1
  } elseif {[regexp {^pin \S+: \S+ cut, on (\S+)} $line -> name]} {
    dict set nets $name 1
  } elseif {[regexp {^clock \S+: \S+ cut, on (\S+),} $line -> name]} {
    dict set nets $name 1
  } elseif {[regexp {^move \S+: from (\S+) to (\S+)$} $line -> old new]} {
    dict set nets $old 1
    dict set nets $new 1
  }
}
close $report
if {[dict size $used] == 0 || [dict size $nets] == 0} {
  puts "ECO2_PICTURE FAIL: no spares or nets in $::env(BRG_PATCH_REPORT)"
  exit 1
}

set out [open $::env(BRG_BOXES) w]
puts $out "window $wx0 $wy0 $wx1 $wy1"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set kind other
  if {[dict exists $used $name]} {
    set kind used
  } elseif {[string match spare_* $name]} {
    set kind spare
  }
  puts $out "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind"
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      puts $out "wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $out
