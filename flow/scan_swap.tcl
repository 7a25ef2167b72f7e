# DFFHQN flops to SDFHx1, on the synthesis database
#   BRG_SCAN_DB=1_synth.odb openroad -exit flow/scan_swap.tcl
#
# scan_replace crashes on asap7 and odb's swapMaster refuses a master with
# other pins, so each flop is rebuilt under its own name, in its own Vt.
# No constraints may be loaded: OpenSTA would keep any exception that named
# a rebuilt flop, emptied, and write it out broken. SE and SI are wired when
# the chains are stitched, after the floorplan's first timing repair, which
# would otherwise spend itself on the unbuffered scan_en net.

read_db $::env(BRG_SCAN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    lappend flops [list $inst $vt]
  } elseif {[string match DFF* $master_name] || [string match DHL* $master_name]} {
    utl::error FLW 802 "[$inst getName] is a $master_name, which has no scan twin"
  }
}

foreach flop $flops {
  lassign $flop inst vt
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
}

utl::info FLW 804 "Replaced [llength $flops] flops by SDFHx1."
write_db $::env(BRG_SCAN_DB)
