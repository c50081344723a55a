# The detailed route of the placed and repaired database that
# flow/route_repair.tcl wrote, with the global route's guides stored in it,
# in a session of its own: a build that stops during detailed routing starts
# here again and not from global routing.
set ::clock_tree_built 1
set input $::env(BUILD_DIR)/route_placed.odb
set stage route
source flow/load.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# DETAILED ROUTE
detailed_route -droute_end_iter $route_end_iterations \
  -output_drc $build/route_drc.rpt -save_guide_updates -verbose 1

# ANTENNAS
# The kit has no diode cell, so a violation is left for the report.
check_antennas -report_file $build/antenna.rpt
write_db $build/route.odb
