# Read-back of the layout netlist in OpenROAD: brg_layout.v linked against the
# cells' and macros' LEFs, with its counts and supply pins held to the database's

foreach name {BRG_PLATFORM BRG_HANDOFF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF_NETLIST FAIL: $name is not set"
    exit 1
  }
}
set netlist [file join $::env(BRG_HANDOFF) brg_layout.v]
set counts_path [file join $::env(BRG_HANDOFF) readback layout_counts.txt]
set tech_lef [file join $::env(BRG_PLATFORM) lef asap7_tech_1x_201209.lef]
foreach path [list $netlist $counts_path $tech_lef] {
  if {![file exists $path]} {
    puts "HANDOFF_NETLIST FAIL: no file $path"
    exit 1
  }
}
set failures {}

# database figures
set file [open $counts_path]
set expected {}
set supplies {}
set libraries {}
foreach line [split [read $file] \n] {
  switch [lindex $line 0] {
    instances - nets - connections { dict set expected [lindex $line 0] [lindex $line 1] }
    supply { dict set supplies [lindex $line 1] [lindex $line 2] }
    library { lappend libraries [lindex $line 1] }
  }
}
close $file
if {[dict size $expected] != 3 || ![dict size $supplies] || ![llength $libraries]} {
  puts "HANDOFF_NETLIST FAIL: $counts_path lacks instance, net, connection, supply or library lines"
  exit 1
}

# Each library of the database is read from the platform's LEF of that name.
read_lef $tech_lef
foreach library $libraries {
  set path [file join $::env(BRG_PLATFORM) lef $library.lef]
  if {![file exists $path]} {
    puts "HANDOFF_NETLIST FAIL: no LEF $path for library $library"
    exit 1
  }
  read_lef $path
}

sta::redirect_string_begin
set status [catch {
  read_verilog $netlist
  link_design brg
} message]
set log [sta::redirect_string_end]
puts $log
if {$status} {
  puts "HANDOFF_NETLIST FAIL: $netlist was not linked: $message"
  exit 1
}
foreach line [split $log \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend failures "linking $netlist: $line"
  }
}

set block [ord::get_db_block]
set connections 0
foreach net [$block getNets] {
  incr connections [llength [$net getITerms]]
}
set found [dict create instances [llength [$block getInsts]] nets [llength [$block getNets]] connections $connections]
foreach key {instances nets connections} {
  if {[dict get $found $key] != [dict get $expected $key]} {
    lappend failures "[dict get $found $key] $key in the netlist, [dict get $expected $key] in the database"
  }
}

# Every supply pin of every instance is on a supply net of the database.
set unconnected {}
dict for {name count} $supplies {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend failures "no net $name in the netlist"
  } elseif {[llength [$net getITerms]] != $count} {
    lappend failures "[llength [$net getITerms]] instance pins on $name in the netlist, $count in the database"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}
        && ([$iterm getNet] eq "NULL" || ![dict exists $supplies [[$iterm getNet] getName]])} {
      lappend unconnected [$iterm getName]
    }
  }
}
if {[llength $unconnected]} {
  lappend failures "[llength $unconnected] supply pins on no supply net, such as [lrange $unconnected 0 3]"
}

puts [format "netlist %s linked against %s: %d instances, %d nets, %d instance pins connected, supply pins %s" \
  [file tail $netlist] [join $libraries {, }] [dict get $found instances] [dict get $found nets] [dict get $found connections] \
  [join [lmap {name count} $supplies { string cat $name " " $count }] {, }]]
foreach failure $failures {
  puts "- $failure"
}
if {[llength $failures]} {
  puts "HANDOFF_NETLIST FAIL"
  exit 1
}
puts "HANDOFF_NETLIST PASS"
