# Slew, capacitance and fanout on the extracted layout, one corner a session
# Env: BRG_ODB, BRG_SPEF, BRG_CORNER (SS, TT or FF), BRG_ROOT

foreach name {BRG_ODB BRG_SPEF BRG_CORNER BRG_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ELECTRICAL FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(BRG_CORNER)
foreach path [list $::env(BRG_ODB) $::env(BRG_SPEF)] {
  if {![file exists $path]} {
    puts "ELECTRICAL FAIL: no file $path"
    exit 1
  }
}

# libraries of the corner, the platform's dated set
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
if {[info exists ::env(FLOW_HOME)]} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
}
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    set path $lib_dir/asap7sc7p5t_$name
    if {![file exists $path]} {
      puts "ELECTRICAL FAIL: no library $path"
      exit 1
    }
    read_liberty $path
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $::env(BRG_ODB)
read_spef $::env(BRG_SPEF)
set ::clock_tree_built 1
source $::env(BRG_ROOT)/constraints/brg_func.sdc

# every driven net annotated
set missing 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr missing
  }
}

sta::worst_slack_cmd max
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
# The fanout count crashes where no cell or constraint sets a limit (ASAP7
# Liberty sets none), so fanout is read from the report.
sta::redirect_string_begin
report_check_types -max_fanout -violators
set fanout_report [sta::redirect_string_end]
set fanout [regexp -all {VIOLATED} $fanout_report]
puts [format "corner %s: slew violations %d, capacitance %d, fanout %d, unrouted nets %d" \
  $corner $slew $capacitance $fanout $missing]
report_check_types -max_slew -max_capacitance -violators
puts $fanout_report

if {$slew || $capacitance || $fanout || $missing} {
  puts "ELECTRICAL FAIL ($corner)"
  exit 1
}
puts "ELECTRICAL PASS ($corner)"
