# Macros and scan chains

source [file join $::env(BRG_FLOW_DIR) macros.tcl]

# rough placement to order the chains
global_placement -density 0.6 -overflow 0.3

source [file join $::env(BRG_FLOW_DIR) scan_stitch.tcl]

# The standard cells are placed for real after tapcell and the grid.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

# The constraints again, now that the lockup latches exist, so that their
# exceptions are written with the floorplan.
source $::env(BRG_SDC_FILE)
