# Parasitics of an ECO session's input database, in a session of its own
#   BRG_ECO_IN: database in RESULTS_DIR; writes BRG_ECO_IN.spef beside it
#
# Extraction orders every net's wires in the database that it reads (the
# wire encoding of 42,530 of 42,567 nets changed on r09's final database).
# A detailed route over kept wires that had been through it found 566,043
# violations by 30% of its first pass, against 44 on the same database
# without it. So this session writes only the SPEF and never the database.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(BRG_ECO_IN).odb
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(BRG_ECO_IN).spef
