# Setup at one endpoint on a database of the tree stage, at SS on the
# placement estimate with the clock wires at M5's resistance, as the tree
# stage reads it; and the clock arrival at a pin of the same cell. An
# analysis for run records, not a check. Run from the repository:
#
#   LEVEL=lire_top BUILD_DIR=build/lire_top SDC=constraints/lire_top.sdc \
#   PROBE_DB=build/lire_top/post_cts.odb PROBE_PIN='g_bank[3].u_bank/u_access_gate/ENA' \
#   PROBE_CLOCK_PIN=CLK openroad -no_init -no_splash -exit scripts/tree_endpoint.tcl
set corners {slow}
set ::clock_tree_built 1
set input $::env(PROBE_DB)
set stage none
source flow/load.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set pin [get_pins -quiet $::env(PROBE_PIN)]
if {$pin eq ""} {
  utl::error FLW 242 "no pin $::env(PROBE_PIN)"
}
set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
if {$path eq ""} {
  utl::error FLW 243 "no timed path to $::env(PROBE_PIN)"
}
puts [format "PROBE %s setup %.1f ps from %s" $::env(PROBE_PIN) [get_property $path slack] \
  [get_full_name [get_property $path startpoint]]]
set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/$::env(PROBE_CLOCK_PIN)]
if {$clock_pin eq ""} {
  utl::error FLW 244 "no pin $::env(PROBE_CLOCK_PIN) on the endpoint's cell"
}
puts [format "PROBE %s clock arrival %.1f ps" [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]]
