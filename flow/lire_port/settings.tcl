# SYNTHESIS
set top lire_port
set black_boxes {}
set synth_period 941   ;# ps, core_clk
set block_lefs {}
set block_libs {}
set synth_threads 4

# FLOORPLAN
# With 4 rules and an insert buffer of two frames, synthesis gives about
# 6,750 um2 with 12,200 flops. The scan swap adds 0.073 um2 a flop, and port
# buffers, taps and spare cells about 200 um2, so the floorplan starts with
# about 7,890 um2. At 58% that needs 13,610 um2 of core, which the fixed
# width of 130 um holds in 391 rows (105.57 um), with 1.08 um above and
# below for the pins.
set utilisation 58   ;# percent, starting figure
set die_width 130.0
set die_height 107.73
set core_area {0.54 1.08 129.46 106.65}
set floorplan_steps {}
set cell_steps {edge_flops}
set tap_distance 25
set macro_halo 0
set min_routing_layer M2
set max_routing_layer M5
set floorplan_threads 4

# PINS
set pin_layers {M5 M3}
set south_west_span {1.0 64.0}
set south_east_span {66.0 129.0}
set north_span {1.0 129.0}

# POWER GRID
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2

# PLACEMENT
set place_options {-timing_driven -routability_driven}
set place_density 0.68
set routing_adjustment 0.25
set place_threads 4

# SPARES
# Groups of two inverters, two NAND2, two NOR2, a scan flop and a buffer, one
# group on each cell of a grid over the core, for about 1% of the level's
# cells at placement (36,696 in run port-route-5, so 48 groups of 8).
set spare_cells {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L BUFx2_ASAP7_75t_L
}
set spare_share 1.0   ;# percent of the level's cells
set spare_clock core_clk

# REPAIR
set clock_root_cells {u_rx_clock_select}
# Sign-off of run port-route-4 read 5 pins of the elastic FIFO at 331 ps
# against the 320 ps slew limit at SS after extraction, because this repair
# and the one at global routing kept no margin. Both now keep the top's.
set repair_slew_margin 20   ;# percent
set repair_cap_margin 10    ;# percent
set repair_threads 4

# SCAN
# Eight chains of equal length. Each holds its share of the receive flops,
# a lockup latch, then its share of the core_clk flops.
set scan_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set scan_domain_order {u_rx_clock_select core_clk}
set lockup_cell DLLx1_ASAP7_75t_L
set stitch_threads 4

# CLOCK TREE
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Leaves of 24 flops over 40 um reached 61.55 ps of slew at TT on a FIFO
# entry (run port-route-1), against 60 ps.
set cts_cluster_size 20
set cts_cluster_diameter 32
set cts_steps_before {}
set cts_steps_after {launch_clock forward_clock insertion_budget}
set forwarded_outputs {tx_data* tx_parity* tx_start tx_end tx_empty* tx_error}
# Launch tree: a root and leaves of 17 flops each, 16 leaves for 272 flops
set launch_root_buffer BUFx12_ASAP7_75t_L
set launch_leaf_buffer BUFx8_ASAP7_75t_L
set launch_leaf_size 17
# Set from the flat offset of tx_fclk from the eye centre, about 17 ps a
# cell at SS (run clock-tree-3)
set forward_delay_cell BUFx2_ASAP7_75t_L
set forward_delay_cells 3
# Mean register arrival from the core_clk pin at SS, placement estimate
set insertion_budget 250   ;# ps
set insertion_step 23      ;# ps, one BUFx12 at SS
set insertion_delay_buffer BUFx12_ASAP7_75t_L
set insertion_delay_limit 4
# Extraction took 26.6 ps from a repair at 10 ps of setup margin (run
# port-route-1), and flat timing reads a partition's hold a few ps worse.
set setup_margin 30   ;# ps
set hold_margin 15    ;# ps
set cts_threads 4

# ECO
# Sizing, buffering and threshold-voltage swaps on the routed database, with
# the flow's extraction at the slow corner (flow/eco.tcl). Only the nets of
# changed cells are routed again.
set eco_setup_margin 20   ;# ps
set eco_slew_margin 20    ;# percent
set eco_cap_margin 10     ;# percent
# The partition takes threshold-voltage swaps alone: its ECO route stopped on
# pin access (DRT-1231) and, routed again whole, stalled at 367 violations
# (run port-route-6), while its repair margins leave few misses to mend.
set eco_rebuffer 0
set eco_paths 50
set eco_rounds 4
# Shift-mode hold on the routed database (flow/eco_hold.tcl): delay buffers
# in front of scan inputs under the margin, with the flow's extraction. With
# the three corners in one session the flow read the partition's miss at
# -29.4 ps where sign-off read -15.9 (run port-route-6), hence a small margin.
set eco_hold_margin 5    ;# ps
set eco_hold_cell BUFx2_ASAP7_75t_R
set eco_hold_buffers 6   ;# at most, per scan input
set eco_route_attempts 4 ;# detailed routes, each after a pin-access stop
# Off: the five delay buffers for the two scan inputs under the margin were
# placed, but the ECO route stopped on pin access and then, after the second
# attempt, stood at 517 and 480 violations in iterations taking 8 minutes
# each (record port-route-7), as the whole reroute of port-route-6 had.
set eco_hold_route 0
# Without that route the stage swaps threshold-voltage flavours instead: the
# data path's own buffers to the slowest, and the cells of the shift clock's
# own stretch from this port to the receive select to the fastest. The
# functional mode holds the select on rx_fclk, so scan_clk is idle there.
set eco_hold_clock_ports {scan_clk}
set eco_threads 4
set final_threads 4   ;# final reports and the timing views

# ROUTING
set layer_adjustments {}
set route_slew_margin 20   ;# percent, repair at global routing
set route_cap_margin 10    ;# percent
set global_route_threads 4
set route_threads 8   ;# detailed routing alone
set route_end_iterations 64
set route_fanout_limit 1000
set route_iterations 50
