# SHIFT MODE HOLD, ONE CORNER A SESSION
# flow/shift_hold.tcl repairs shift hold with the slow and the fast corner
# loaded in one session. There the delays of a clock that a select passes mix
# the corners: on the routed top of run top-route-9, scan_in[39] into
# u_axi_slave/request_data[31] SI, captured through the cfg_clk select and
# its delay chain, read +12.1 ps at the slow corner with three corners
# loaded, -32.8 ps with the slow corner alone on the flow's extraction, and
# -17.2 ps in sign-off, which times one corner at a time. This session runs
# after it on the tree stage's database, loads the corner named by CORNER
# alone, and repairs shift hold again there. A level lists the corners that
# get such a session in SHIFT_HOLD_CORNERS (Makefile).
set corners [list $::env(CORNER)]
set ::clock_tree_built 1
set input $::env(BUILD_DIR)/post_cts.odb
set ::env(SDC) [file rootname $::env(SDC)].shift.sdc
set stage cts
source flow/load.tcl
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# As in flow/shift_hold.tcl: with scan_en held at 1 the clock gates pass no
# edge in this timer, so the enable is left free.
unset_case_analysis [get_ports scan_en]
shift_references
utl::info FLW 66 [format "shift hold at the %s corner alone before repair: worst %.1f ps" \
  $::env(CORNER) [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
global_connect
detailed_placement
# No optimize_mirroring, which made runs differ (flow/repair.tcl).
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
  > $build/post_cts_shift_hold_$::env(CORNER)_alone.rpt
utl::info FLW 67 [format "shift hold at the %s corner alone after repair: worst %.1f ps" \
  $::env(CORNER) [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_design_area
write_db $build/post_cts.odb
