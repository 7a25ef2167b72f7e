# Hand-off constraints of one mode at one corner, and the project's own timing beside them

foreach name {BRG_ROOT BRG_ODB BRG_SPEF BRG_PLATFORM BRG_CORNER BRG_MODE BRG_HANDOFF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(BRG_CORNER)
set mode $::env(BRG_MODE)
set project_sdcs {func brg_func.sdc shift brg_shift.sdc capture brg_scan_free.sdc}
if {![dict exists $project_sdcs $mode]} {
  puts "HANDOFF FAIL: no mode $mode"
  exit 1
}
set sdc_file [file normalize [file join $::env(BRG_ROOT) constraints [dict get $project_sdcs $mode]]]
foreach path [list $::env(BRG_ODB) $::env(BRG_SPEF) $sdc_file] {
  if {![file exists $path]} {
    puts "HANDOFF FAIL: no file $path"
    exit 1
  }
}

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(BRG_ODB)
read_spef $::env(BRG_SPEF)

# recording of the project SDC
namespace eval handoff {
  variable sdc_file
  variable calls {}
  variable lists {}
  variable budget_ports {}
}
set ::handoff::sdc_file $sdc_file

# Three frames up from here is the traced command itself. Only commands
# written in the SDC file count, not those that its helpers call.
proc ::handoff::sdc_frame {} {
  variable sdc_file
  set frame [info frame [expr {[info frame] - 3}]]
  if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne $sdc_file} {
    return {}
  }
  return $frame
}

# Each command keeps the object lists made so far, so that a list goes back
# to the latest call that made it.
proc ::handoff::record_call {command operation} {
  variable calls
  variable lists
  set frame [sdc_frame]
  if {$frame ne {}} {
    set first [dict get $frame line]
    set last [expr {$first + [regexp -all {\n} [dict get $frame cmd]]}]
    lappend calls [list $first $last $command $lists]
  }
}

proc ::handoff::record_list {command code result operation} {
  variable lists
  if {$code == 0 && $result ne {} && [sdc_frame] ne {}} {
    dict set lists $result $command
  }
}

set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_case_analysis set_logic_zero
  set_logic_one set_driving_cell set_drive set_input_transition set_load set_fanout_load
  set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path
  set_disable_timing set_timing_derate set_max_transition set_max_capacitance set_max_fanout
  set_data_check group_path set_ideal_network set_ideal_transition set_max_time_borrow
}
set list_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}
# A command missing from the list would drop out of the hand-off unseen.
set file [open $sdc_file]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*((set|create|group|remove|reset)_[a-z_]+)} $line -> command] && $command ni $constraint_commands} {
    puts "HANDOFF FAIL: $command in $sdc_file is not recorded for the hand-off"
    exit 1
  }
}
close $file

foreach command $constraint_commands {
  trace add execution ::sta::$command enter ::handoff::record_call
}
foreach command $list_commands {
  trace add execution ::sta::$command leave ::handoff::record_list
}

set ::clock_tree_built 1
cd $::env(BRG_ROOT)
source $sdc_file

foreach command $constraint_commands {
  trace remove execution ::sta::$command enter ::handoff::record_call
}
foreach command $list_commands {
  trace remove execution ::sta::$command leave ::handoff::record_list
}

# project timing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s %s on the database: setup WNS %.2f ps, hold WNS %.2f ps" $mode $corner $setup $hold]

# hand-off SDC

# A list of design objects goes back to the get_* call in the SDC that made
# it, and to a list of names where no call made exactly that list.
proc ::handoff::word_text {word} {
  variable lists
  if {[dict exists $lists $word]} {
    return "\[[dict get $lists $word]\]"
  }
  if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} [lindex $word 0] -> type]} {
    return [list $word]
  }
  set names {}
  foreach object $word {
    switch $type {
      Clock { lappend names [$object name] }
      LibertyCell { lappend names [[$object liberty_library] name]/[$object name] }
      default { lappend names [get_full_name $object] }
    }
  }
  set command [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
    LibertyCell get_lib_cells} $type]
  return "\[$command [list [lsort $names]]\]"
}

proc ::handoff::clock_arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  if {![regexp {(\S+) [v^] \(clock (prop|ideal)\)} [$path tag] -> name] || $name ne $clock} {
    error "the $side arrival at [get_full_name $pin] is not of $clock"
  }
  set arrival [sta::time_sta_ui [$path arrival]]
  puts [format "%s %s at %s: %.2f ps" $clock $side [get_full_name $pin] $arrival]
  return $arrival
}

# A port delay against a reference pin becomes a delay against the clock
# port: the clock's arrival at that pin is added to an input delay and taken
# from an output delay, early for -min and late for -max as OpenSTA reads it.
proc ::handoff::port_delay_text {command} {
  set flags {}
  set positional {}
  set clock ""
  set reference ""
  set words [lrange $command 1 end]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock [lindex $words [incr index]] }
      -reference_pin { set reference [lindex $words [incr index]] }
      -min - -max - -add_delay { lappend flags $word }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "$word with a reference pin: [lindex $command 0] $words"
        }
        lappend positional $word
      }
    }
  }
  lassign $positional delay objects
  variable budget_ports
  foreach object $objects {
    dict set budget_ports [get_full_name $object] 1
  }
  set sides [lmap side {min max} { expr {"-$side" in $flags ? $side : [continue]} }]
  if {![llength $sides]} {
    set sides {min max}
  }
  set others [lsearch -all -inline -not -regexp $flags {^-(min|max)$}]
  set sign [expr {[lindex $command 0] eq "set_output_delay" ? -1 : 1}]
  set text ""
  variable noted
  set key [list [word_text $clock] [get_full_name $reference]]
  if {![info exists noted($key)]} {
    set noted($key) 1
    append text [format "# %s reaches %s at %.2f ps early and %.2f ps late\n" [word_text $clock] \
      [get_full_name $reference] [clock_arrival $reference [word_text $clock] min] \
      [clock_arrival $reference [word_text $clock] max]]
  }
  foreach side $sides {
    set value [expr {$delay + $sign * [clock_arrival $reference [word_text $clock] $side]}]
    append text [join [list [lindex $command 0] [format %.2f $value] -clock [word_text $clock] -$side {*}$others \
      [word_text $objects]]] \n
  }
  return $text
}

proc ::handoff::command_text {command} {
  if {[lindex $command 0] in {set_input_delay set_output_delay} && "-reference_pin" in $command} {
    return [port_delay_text $command]
  }
  return "[join [list [lindex $command 0] {*}[lmap word [lrange $command 1 end] { word_text $word }]]]\n"
}

# Comments and blank lines between two commands, without the code lines. A
# comment on a sourced helper goes with it.
proc ::handoff::comment_text {lines first last} {
  set text ""
  set block ""
  set gap 0
  for {set number $first} {$number <= $last} {incr number} {
    set line [string trim [lindex $lines [expr {$number - 1}]]]
    if {[string index $line 0] eq "#"} {
      append block $line \n
      continue
    }
    if {$block ne "" && ![regexp {^source\s} $line]} {
      append text [expr {$gap ? "\n" : ""}] $block
      set gap 0
    }
    set block ""
    if {$line eq ""} {
      set gap 1
    }
  }
  if {$block ne ""} {
    append text [expr {$gap ? "\n" : ""}] $block
    set gap 0
  }
  return "$text[expr {$gap ? "\n" : ""}]"
}

proc relative_path {path} {
  set root [string trimright $::env(BRG_ROOT) /]/
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  return $path
}

set file [open $sdc_file]
set lines [split [read $file] \n]
close $file
set text "# Generated by scripts/handoff/constraints.tcl from [relative_path $sdc_file] on\n"
append text "# [relative_path $::env(BRG_ODB)] at $corner; do not edit.\n"
append text "# The project counts some port delays from the clock's mean arrival at the registers.\n"
append text "# Here they count from the clock port: the clock's arrival at $corner at the register\n"
append text "# nearest the mean (early for -min, late for -max) is added to each input delay and\n"
append text "# taken from each output delay. The arrivals were found with the clock passing every\n"
append text "# clock gate, scan enable high or not, and the comment above each such delay names\n"
append text "# its register.\n\n"
set next 1
foreach call $::handoff::calls {
  lassign $call first last command ::handoff::lists
  if {$first >= $next} {
    append text [::handoff::comment_text $lines $next [expr {$first - 1}]]
    set next [expr {$last + 1}]
  }
  append text [::handoff::command_text $command]
}
append text [::handoff::comment_text $lines $next [llength $lines]]

set folder [file join $::env(BRG_HANDOFF) constraints]
file mkdir $folder
set path [file join $folder brg_${mode}_$corner.sdc]
set file [open $path w]
puts -nonewline $file [string trimright $text]\n
close $file
puts "wrote $path"

# project figures for the read-backs
proc port_slack {port side} {
  set value [get_property $port slack_$side]
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.2f $value]
  }
  return none
}

# Every data port's worst slack, for the read-back of the netlist and of the
# Liberty view. A port that no path constrains reads none, and a budget port
# is one whose delays were resolved above.
set skipped {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend skipped [$net getName]
  }
}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend skipped [get_full_name $source]
  }
}
set readback [file join $::env(BRG_HANDOFF) readback]
file mkdir $readback
set reference [open [file join $readback reference_${mode}_$corner.txt] w]
puts $reference [format "setup %.2f" $setup]
puts $reference [format "hold %.2f" $hold]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set name [get_full_name $port]
  if {$name in $skipped} {
    continue
  }
  set kind [expr {[dict exists $::handoff::budget_ports $name] ? "budget" : "other"}]
  puts $reference "port $name [port_slack $port max] [port_slack $port min] $kind"
}
close $reference
