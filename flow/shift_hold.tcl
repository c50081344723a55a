# SHIFT MODE HOLD
# The functional repair cannot see shift mode, where the clock selects pass
# scan_clk and every chain runs from scan_in through all domains of its level.
# The first flop of a chain is then clocked through its domain's select, later
# than the scan input's budget counts from. This session reads the shift
# constraints on the database of the functional repair and repairs hold only,
# at both corners.
set corners {slow fast}
set ::clock_tree_built 1
set input $::env(BUILD_DIR)/post_cts_func.odb
set ::env(SDC) [file rootname $::env(SDC)].shift.sdc
set stage cts
source flow/load.tcl
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A clock gate whose test enable is held at 1 passes no edge in this timer,
# which left every gated register untimed here while sign-off timed it (run
# port-route-2: -113.8 ps from scan_in[7]). The enable is left free instead,
# so that the functional inputs of the scan flops are repaired as well.
unset_case_analysis [get_ports scan_en]
shift_references
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
global_connect
detailed_placement
# No optimize_mirroring, which made runs differ (flow/repair.tcl).
check_placement -verbose
estimate_parasitics -placement

# REPORTS
foreach corner $corners {
  report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
    > $build/post_cts_shift_hold_$corner.rpt
}
report_worst_slack -min
report_design_area
write_db $build/post_cts.odb
