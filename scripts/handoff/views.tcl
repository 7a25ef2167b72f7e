# Hand-off abstract and netlists from the final database

foreach name {BRG_ODB BRG_HANDOFF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(BRG_ODB)]} {
  puts "HANDOFF FAIL: no file $::env(BRG_ODB)"
  exit 1
}
read_db $::env(BRG_ODB)
file mkdir $::env(BRG_HANDOFF)

# LEF abstract
set lef_path [file join $::env(BRG_HANDOFF) brg.lef]
write_abstract_lef -bloat_occupied_layers $lef_path

# The bloated abstract covers M8 and M9 whole, since the block's straps run
# there, and that would shut the SoC's grid out of them. Those two layers lose
# their blanket obstruction: the M9 straps are the supply pins already, and
# the M8 straps go in as obstructions of their own size.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [format "     RECT  %s %s %s %s ;" {*}[lmap value \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
      }
    }
  }
}
# The abstract also obstructs the threshold implants over the whole die.
# Obstructions stay on routing layers M1 to M7 and the cuts between them and
# up to M8, where the SoC routes, and on nothing else.
set routing_obstructions {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 7} {
    lappend routing_obstructions [$layer getName]
  } elseif {[$layer getType] eq "CUT"} {
    set below [$layer getLowerLayer]
    set above [$layer getUpperLayer]
    if {$below ne "NULL" && $above ne "NULL" && [$below getRoutingLevel] >= 1 && [$above getRoutingLevel] <= 8} {
      lappend routing_obstructions [$layer getName]
    }
  }
}

set file [open $lef_path]
set text [read $file]
close $file
set lines {}
set layer ""
set dropped {}
foreach line [split $text \n] {
  if {[regexp {^  OBS$} $line]} {
    set layer OBS
  } elseif {$layer ne "" && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
    if {$layer eq "M8"} {
      lappend lines $line {*}$straps
      continue
    }
    if {$layer ni $routing_obstructions && $layer ne "M9"} {
      lappend dropped $layer
    }
  } elseif {[regexp {^  END$} $line]} {
    set layer ""
  }
  if {$layer eq "" || $layer eq "OBS" || $layer in $routing_obstructions} {
    lappend lines $line
  }
}
if {![llength $straps]} {
  puts "HANDOFF FAIL: no M8 straps found for the abstract"
  exit 1
}
set file [open $lef_path w]
puts $file [string trimright [join $lines \n]]
close $file
puts "abstract: [llength $straps] M8 straps as obstructions, no blanket obstruction on M8 and M9,\
  none on [join $dropped {, }]; obstructions allowed on [join $routing_obstructions {, }] and M8"

# physical-only masters: fill, tap and decap cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || ![llength $signal_pins]} {
      lappend physical_only [$master getName]
    }
  }
}
puts "physical-only masters: [lsort $physical_only]"

# The timing and simulation netlist has neither those cells nor supply
# ports. The layout netlist has both, for LVS at the level above.
write_verilog -remove_cells $physical_only [file join $::env(BRG_HANDOFF) brg.v]
write_verilog -include_pwr_gnd [file join $::env(BRG_HANDOFF) brg_layout.v]

# Database figures for the read-back of brg_layout.v: instance, net and
# instance pin counts, the pins on each supply net, and the libraries in use.
file mkdir [file join $::env(BRG_HANDOFF) readback]
set counts [open [file join $::env(BRG_HANDOFF) readback layout_counts.txt] w]
puts $counts "instances [llength [$block getInsts]]"
puts $counts "nets [llength [$block getNets]]"
set connections 0
foreach net [$block getNets] {
  incr connections [llength [$net getITerms]]
}
puts $counts "connections $connections"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    puts $counts "supply [$net getName] [llength [$net getITerms]]"
  }
}
set libraries {}
foreach inst [$block getInsts] {
  dict set libraries [[[$inst getMaster] getLib] getName] 1
}
foreach library [lsort [dict keys $libraries]] {
  puts $counts "library $library"
}
close $counts
