set corners {slow fast}
set ::clock_tree_built 1
set input $::env(BUILD_DIR)/stitched.odb
set stage cts
source flow/load.tcl
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# FORWARDED CLOCK OUTPUTS
# With two corners loaded, the forwarded clock's latency mixes them, so the
# transmit outputs read slow data against a fast strobe. Repair leaves them
# out, since the forwarded clock leaves from the transmit flops' own leaf and
# sign-off times them one corner at a time.
set_false_path -to [get_ports $forwarded_outputs]

# TIMING REPAIR
# Hold repair sees the scan paths too. Each flop's scan input is timed from
# the flop before it on the functional trees, which scan_clk drives in shift,
# and scan_en is left free so that its own net is repaired as well.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
global_connect
detailed_placement
# No optimize_mirroring, which made runs differ (flow/repair.tcl).
check_placement -verbose
estimate_parasitics -placement

# REPORTS
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
    > $build/post_cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
    > $build/post_cts_hold_$corner.rpt
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $build/post_cts_paths.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
write_db $build/post_cts_func.odb
