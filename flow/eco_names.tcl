# Nets that share a name with an instance
#
# The clock entry buffers and their output nets were both named
# clock_entry_DOMAIN (likewise scan_mode_entry), which a Verilog netlist
# cannot hold: Yosys stops on the final netlist. The nets are renamed here,
# on the routed database, which changes no geometry.

read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::info FLW 873 "Nets renamed away from instance names: $renamed"
write_db $::env(RESULTS_DIR)/5_route.odb
