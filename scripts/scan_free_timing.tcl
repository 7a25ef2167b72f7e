# Scan-mode timing with scan_en free, one corner a session.
# Env: BRG_ODB (routed database), BRG_SPEF (its parasitics), BRG_CORNER (SS, TT or FF).

foreach name {BRG_ODB BRG_SPEF BRG_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SCAN_TIMING FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(BRG_CORNER)
foreach path [list $::env(BRG_ODB) $::env(BRG_SPEF)] {
  if {![file exists $path]} {
    puts "SCAN_TIMING FAIL: no file $path"
    exit 1
  }
}

# libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [glob -nocomplain $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_${corner}_nldm_*.lib*]
set libs [lsearch -all -inline -not $libs *FAKE*]
if {[llength $libs] < 20} {
  puts "SCAN_TIMING FAIL: only [llength $libs] libraries found for $corner"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $::env(BRG_ODB)
read_spef $::env(BRG_SPEF)
set ::clock_tree_built 1
source $::env(BRG_ROOT)/constraints/brg_scan_free.sdc

# unclocked or unconstrained registers
set unclocked [llength [all_registers -edge_triggered -clock_pins]]
set clocked 0
foreach clock [all_clocks] {
  incr clocked [llength [all_registers -clock $clock -edge_triggered -clock_pins]]
}
set missing [expr {$unclocked - $clocked}]

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "corner %s: setup WNS %.1f ps, hold WNS %.1f ps, registers without scan_clk %d" \
  $corner $setup $hold $missing]
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end

if {$setup < 0 || $hold < 0 || $missing != 0} {
  puts "SCAN_TIMING FAIL ($corner)"
  exit 1
}
puts "SCAN_TIMING PASS ($corner)"
