set corners {slow fast}
set input $::env(BUILD_DIR)/placed.odb
set stage cts
source flow/load.tcl
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# CLOCK WIRES
# The platform's clock estimate is 51 ohm/um, while the trees run on M5 at 19.
set_wire_rc -clock -layer M5

foreach step $cts_steps_before {
  source flow/$level/cts/$step.tcl
}

# CLOCK TREES
# Tree buffers keep off the macros: a cfg_clk leaf buffer legalised into a
# channel of the memory row drove registers 100 um away at 145 ps of slew
# (sign-off of run top-route-7, 90 clock pins over 60 ps at TT).
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -obstruction_aware

# CLOCK SELECTS KEPT WHOLE
# The tree builder clones a clock select as it would a clock gate, and a
# clone takes its share of the registers from scan_clk past any delay on the
# select's scan input (run top-route-7: the fab_out registers sat on a clone
# and launched 106 ps before the other fab_clk registers in shift at FF).
# The clone's tree goes back onto the select's own output.
foreach name $clock_root_cells {
  set select [$block findInst $name]
  set root [[$select findITerm Y] getNet]
  foreach inst [$block getInsts] {
    if {![string match clone_*_$name [$inst getName]]} {
      continue
    }
    set clone_net [[$inst findITerm Y] getNet]
    foreach iterm [$clone_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $root
      }
    }
    utl::info FLW 90 "[$inst getName] removed, its tree moved onto $name"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $clone_net
  }
}

# The port budgets count from the mean arrival at the registers, which the
# SDC measures only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

foreach step $cts_steps_after {
  source flow/$level/cts/$step.tcl
}

# DETAILED PLACEMENT
global_connect
detailed_placement
# No optimize_mirroring, which made runs differ (flow/repair.tcl).
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_skew
report_clock_latency -include_internal_latency
report_design_area
write_db $build/cts.odb
