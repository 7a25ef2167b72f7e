# Trial clock tree settings

# The platform estimates clock wires at 51 ohm/um, an average over the
# lower layers. The tree is routed on M5 and above, which has 19.
set_wire_rc -clock -layer M5

# Each domain's tree starts at the output of its clock mux.
set roots {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_(core|pix|dsi)_clock_mux} [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
    lappend roots [[[$inst findITerm Y] getNet] getName]
  }
}
if {[llength $roots] != 3} {
  utl::error FLW 851 "expected three clock mux outputs, found: $roots"
}
utl::info FLW 852 "Clock tree roots: [join $roots {, }]"

# With the 121 clock gates the stock tree padded the free branches with 89
# delay buffers to meet the gated ones, and still left 180 ps of skew at SS.
# Balancing levels across the gates is meant to start the two alike.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list $::env(BRG_CTS_BUFFERS) -root_buf $::env(BRG_CTS_ROOT_BUFFER)]
