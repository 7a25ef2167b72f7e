# Nominal Liberty view of the block at one corner, in func mode

foreach name {BRG_ODB BRG_SPEF BRG_PLATFORM BRG_CORNER BRG_HANDOFF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(BRG_CORNER)
set sdc_path [file join $::env(BRG_HANDOFF) constraints brg_func_$corner.sdc]
foreach path [list $::env(BRG_ODB) $::env(BRG_SPEF) $sdc_path] {
  if {![file exists $path]} {
    puts "HANDOFF FAIL: no file $path"
    exit 1
  }
}

# This corner alone is loaded. With several, the fast view takes the slow
# corner's clock-to-output delays.
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(BRG_ODB)
read_spef $::env(BRG_SPEF)

# The model would count the board's driving cell on the clock ports into
# every arc, so the constraints are read without set_driving_cell.
set file [open $sdc_path]
set text [read $file]
close $file
set dropped [regexp -all -line {^set_driving_cell } $text]
if {$dropped == 0} {
  puts "HANDOFF FAIL: no set_driving_cell in $sdc_path to leave out"
  exit 1
}
set work [file join $::env(BRG_HANDOFF) readback]
file mkdir $work
set model_sdc [file join $work model_func_$corner.sdc]
set file [open $model_sdc w]
puts -nonewline $file [regsub -all -line {^set_driving_cell .*$} $text {}]
close $file
read_sdc $model_sdc
puts "read $sdc_path without its $dropped set_driving_cell line(s)"

# model_margin.tcl writes the hand-off view from this one.
set lib_path [file join $work model_nominal_$corner.lib]
write_timing_model -library_name brg_$corner -cell_name brg $lib_path

# The model writes the supply ports as plain inputs, which the level above
# would read as floating signals. They become pg_pins at the corner's voltage.
set file [open $lib_path]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  puts "HANDOFF FAIL: no nom_voltage in $lib_path"
  exit 1
}
set supplies {VDD primary_power VSS primary_ground}
dict for {name type} $supplies {
  set pattern "\n    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : 0.0000;\n    \\}"
  set replacement "\n    pg_pin($name) {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
  if {[regsub $pattern $text $replacement text] != 1} {
    puts "HANDOFF FAIL: no supply pin $name in $lib_path"
    exit 1
  }
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
set file [open $lib_path w]
puts -nonewline $file $text
close $file
puts "wrote $lib_path with VDD and VSS as pg_pins at $voltage V"
