# PARASITICS FOR THE ECO
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF, and the ECO session
# reads that SPEF into the untouched routed database (run port-route-3: an
# ECO database written after extraction lost 10 wires and broke 5,600
# spacing rules in sign-off).
set corners {slow}
set ::clock_tree_built 1
# The setup ECO reads the routed database, the shift hold ECO the setup
# ECO's database (ECO_INPUT, ECO_SPEF).
set input $::env(BUILD_DIR)/[expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route.odb"}]
set stage eco
source flow/load.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/[expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "eco.spef"}]
