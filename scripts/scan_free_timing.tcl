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

# libraries of the corner, the platform's dated set
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    set path $lib_dir/asap7sc7p5t_$name
    if {![file exists $path]} {
      puts "SCAN_TIMING FAIL: no library $path"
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
source $::env(BRG_ROOT)/constraints/brg_scan_free.sdc

# Registers that no clock reaches. Spare flops (flow/spares.tcl) have their
# clock pin tied low by a tie cell of their own group, and are the one kind
# that may stand; any other unclocked register, or a spare flop clocked from
# anything else, counts. A spare flop that a metal-only change has put on
# the clock tree is an ordinary register.
set clocked [dict create]
set spare_clocked 0
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $clocked $name] && [string match spare_*_sdfh_*/CLK $name]} {
      incr spare_clocked
    }
    dict set clocked $name 1
  }
}
set block [ord::get_db_block]
set missing 0
set spare_tied 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $clocked $name]} continue
  set driver ""
  if {[regexp {^(spare_(\S+)_sdfh_[0-9]+)/CLK$} $name -> inst_name group]} {
    set inst [$block findInst $inst_name]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
    }
  }
  if {$driver ne "" && [string match "spare_${group}_tie_*" $driver]} {
    incr spare_tied
  } else {
    incr missing
    puts "no scan_clk at $name"
  }
}
puts "spare flop clock pins tied low by their own group: $spare_tied"
puts "spare flops clocked as registers: $spare_clocked"

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "corner %s: setup WNS %.1f ps, hold WNS %.1f ps, registers without scan_clk %d" \
  $corner $setup $hold $missing]
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end

if {$setup < 0 || $hold < 0 || $missing != 0} {
  puts "SCAN_TIMING FAIL ($corner)"
  exit 1
}
puts "SCAN_TIMING PASS ($corner)"
