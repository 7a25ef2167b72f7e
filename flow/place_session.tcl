# Floorplan to detailed placement in one session, through the ORFS steps
set ::env(KEEP_VARS) 1
foreach step {floorplan macro_place tapcell pdn global_place_skip_io io_placement global_place resize detail_place} {
  source $::env(SCRIPTS_DIR)/$step.tcl
}
