# Extraction for the routed ECO
#
# Extracts 5_route.odb and writes 5_eco.spef, and writes no database: the
# extraction reorders the nets' wires in the database, and a database
# written after it lost nine M2 shapes that the GDS then lacked (the
# sign-off command's lvs check, gds/wires, on the first ECO of run 007).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
utl::info FLW 986 "Wrote $::env(RESULTS_DIR)/5_eco.spef"
