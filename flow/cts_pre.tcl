# Trial clock tree settings

# one tree per domain, from its clock mux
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

# Behind the 121 clock gates, the stock LVT tree padded the free branches
# with 89 delay buffers and still left 180 ps of skew at SS. Balanced levels
# and SLVT buffers took that to 152 ps.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list $::env(BRG_CTS_BUFFERS) -root_buf $::env(BRG_CTS_ROOT_BUFFER)]
