set view_corner $::env(CORNER)
set corners [list $view_corner]
set output $::env(HANDOFF_DIR)
set input $::env(BUILD_DIR)/final.odb
set ::clock_tree_built 1
source flow/load.tcl
set_thread_count 3
set code [dict get $corner_codes $view_corner]
file mkdir $output

# PARASITICS
# The kit has one set of extraction rules, so every corner's file holds the
# same resistances and capacitances.
define_process_corner -ext_model_index 0 $code
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output/${top}_$code.spef

if {$::env(LEVEL) ne "lire_top"} {
  exit
}

# ABSTRACT
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/$top.lef
}
