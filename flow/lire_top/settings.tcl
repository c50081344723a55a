# SYNTHESIS
set top lire_top
set black_boxes {lire_port}
set synth_period 941   ;# ps, core_clk
# The partition's views come from its own folder beside this level's, so a
# build folder other than build/ reads its own partition. With PORT_VIEWS set
# to early, as a trial build (TOP_VIEWS=early) sets it for the stages up to
# the route stage's repairs, they are the early views, written from the
# partition's tree; detailed routing, the ECO and every later step read the
# views of the routed partition.
set partition_build "[expr {[info exists ::env(BUILD_DIR)] ? [file dirname $::env(BUILD_DIR)] : {build}}]/lire_port"
set port_views [expr {[info exists ::env(PORT_VIEWS)] ? $::env(PORT_VIEWS) : {final}}]
if {$port_views ni {early final}} {
  error "PORT_VIEWS is $port_views, neither early nor final"
}
set port_view_dir [expr {$port_views eq "early" ? "$partition_build/early" : $partition_build}]
set block_lefs [list $port_view_dir/lire_port.lef]
set block_libs [list $port_view_dir/lire_port_slow.lib]

# FLOORPLAN
# Utilisation counts standard cells, memories and partitions over the core.
# The floorplan holds about 86,100 um2: 23,390 um2 of memories, four
# partitions of 14,005 um2 each (130 x 107.73 um with 4 rules and the insert
# buffer of two frames) and about 6,700 um2 of the top's own cells after the
# scan swap, port buffers, taps and spare cells. At 52% that needs
# 165,600 um2 of core, which the width of 560 um holds in 1,097 rows
# (296.19 um).
set utilisation 52   ;# percent, starting figure
set die_width 560.0
set die_height 298.35
set core_area {0.54 1.08 559.44 297.27}
set floorplan_steps {macros regions macro_rows scan_ports}
set cell_steps {}
set tap_distance 25
set min_routing_layer M2
set max_routing_layer M7

# MACROS
# Partitions stand along the south edge with 9.968 um channels, above a
# strip of rows for the top's port buffers. Their x positions are multiples of
# 0.432 um, where the M3 and M5 tracks and the sites of both levels meet, so
# each partition pin lies on a track of the top.
set partition_x 5.184
set partition_y 4.32
set partition_pitch 139.968
set partition_halo 0.54
# Each bank is two face-to-face pairs above its port, from the west: an MY
# and an R0 memory across a channel, the same again, then the register file
# with its pins facing a narrower channel. The memory row stands as high as
# the AXI slave and the pins of the north edge allow, because the crossbar
# band below it carries the 2,048 crossbar bits across the middle of the die.
# The memories' M4 pins sit 12 nm above a multiple of 48 nm from their
# origin, as the M4 tracks do from the die's, so the row stands at a multiple
# of 48 nm that is also a row edge. At 186.57 um every memory pin lay 6 nm off
# its track and detailed routing found no path to them (run top-route-4).
set ram_row_y 200.88
set ram_offset 13.4   ;# um from the west edge of the port below
set ram_channel 10.0
set ram_channel_limit 12.0   ;# widest channel that still counts as a pair
set ram_pair_gap 2.0
set regfile_channel 6.0
set macro_halo 1.0

# REGIONS
# The pass-through's 560 um are shared out in proportion to the time that
# each leg has: 550 ps from the west pins to the first stage, 1,000 ps
# between the stages and 550 ps to the east pins, which puts the stages about
# 147 um and 414 um from the west edge. Their regions take the gaps in the
# memory row between banks 0 and 1 and between banks 2 and 3.
set fabric_region_x {140.17 420.1}   ;# um, centres
set fabric_region_width 8.0

# PINS
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}
set north_span {180.0 380.0}

# POWER GRID
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.2}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 1.35}
# Sign-off of run top-route-6 read 3.57% of static drop on VDD against 2%,
# 10 to 14 mV over the whole north half and most at the register files,
# whose 19 M4 supply bars per rail met one or two M5 straps of the memory
# grid each. The M7 straps now stand at half the pitch (M7 carried 3% of the
# signal wires), and the memories get M5 straps at 2.16 um (run top-route-7:
# 2.34%). The core grid stopped at each macro's placement halo, so the rail
# of the first row outside it had no via up for the macro's whole width, and
# the cells there drew their current along 135 um of M2. The core grid now
# stops one row inside the halo instead (grid_macro_halo), and every rail
# has a via up within one strap pitch. Sign-off counts 6.85 mW for each
# register file (its view's own 5.85 mW and the specification's 1.0 mW),
# about 10 mA on 8.4 um of width that one or two M7 straps of each rail
# crossed. The M7 straps now stand at 2.7 um and stay 0.544 um wide, since
# the deck allows M7 no wider than 0.64 um. A drop estimate on the placed top
# of 279.72 um (before the partitions grew) with the bumps as feed points read
# 2.58% at 5.4 um and 2.08% at 2.7 um.
set m7_strap {width 0.544 spacing 0.128 pitch 2.7 offset 1.35}
set m5_memory_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.6}
set m5_regfile_strap {width 0.216 spacing 0.072 pitch 1.08 offset 0.5}
set grid_macro_halo {0.27 0.27 0.27 0.27}   ;# um, one row inside the placement halo

# PLACEMENT
set place_options {-timing_driven}
set place_density 0.45
set routing_adjustment 0.25

# SPARES
# Groups of two inverters, two NAND2, two NOR2, a scan flop and a buffer, on
# a grid over the core outside the partitions, memories, halos and fences,
# for about 1% of the top's own synthesized cells (about 36,400).
set spare_cells {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L BUFx2_ASAP7_75t_L
}
set spare_share 1.0   ;# percent of the level's cells
set spare_clock u_core_clock_select

# REPAIR
set clock_root_cells {u_core_clock_select u_cfg_clock_select u_fab_clock_select}

# SCAN
# Eight chains of the top's own flops, each shorter than a partition's. Each
# holds its share of the cfg_clk, fab_clk and core_clk flops in that order,
# with a lockup latch where it passes from one to the next.
set scan_chains {}
for {set chain 32} {$chain < 40} {incr chain} {
  lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set scan_domain_order {u_cfg_clock_select u_fab_clock_select u_core_clock_select}
set lockup_cell DLLx1_ASAP7_75t_L

# CLOCK TREE
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Leaves of 24 registers over 40 um took up to 160 ps from their buffer's
# input in the sparse north groups (run clock-tree-2), against about 60 ps
# for the partition's leaves of 20 over 32 um.
set cts_cluster_size 20
set cts_cluster_diameter 25
# The tree builder puts the memories on its macro tree with the clock gates
# and balances that tree against the registers. Memory pins detached before
# the tree and fed from the register tree's leaves afterwards arrived up to
# 560 ps late (run top-route-3), so they stay on the net. The partitions'
# clock pins leave it before the tree and get trunks of their own after it.
set cts_steps_before {partition_pins driver_sizes reset_drivers}
set cts_steps_after {leaf_recentre leaf_split leaf_outliers clock_trunk forwarded_ports clock_leaf_buffers trunk_balance related_clock_delay electrical_repair shift_clock_delay leaf_reach}
# The core reset's release to the partitions' core_reset_n pins
# (flow/lire_top/cts/reset_drivers.tcl): the buffers of its chains, the
# size of the synchronizer's output gate, and a buffer at each pin whose
# driver is further than the distance from it.
set reset_partition_pin core_reset_n
set reset_chain_buffer BUFx12f
set reset_root_size 2
set reset_pin_buffer BUFx6f_ASAP7_75t_SL
set reset_pin_distance 20   ;# um, from the driver's output to the pin
set reset_chain_limit 8
# Trunks from the core_clk select to the partitions' clock pins and from the
# fab_clk pin to its selects (flow/lire_top/cts/clock_trunk.tcl). Stretches
# of up to 120 um let the spine cross the memory row (84 um) without a buffer
# inside it, and the fab_clk trunk spans a bank (about 140 um) where no gap
# is nearer. The width table of M6 and M7 allows 0.16 um as the next width.
set trunk_select u_core_clock_select
set trunk_partition_master lire_port
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_spacing 120        ;# um
set trunk_band_y 197.12      ;# um, crossbar band just under the memory row
set trunk_fabric_pin fab_clk
set trunk_pin_clearance 2.0  ;# um
set trunk_rule_widths {M4 0.024 M5 0.024 M6 0.16 M7 0.16}
set trunk_rule_spacings {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
# The partition's own insertion budget, mean register arrival from its pin
set trunk_partition_insertion 250   ;# ps
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 18   ;# ps, about one BUFx4 at the slow corner
set balance_limit 24
# Selects whose tree branches are balanced against each other after the tree
# builder's clone is put back (flow/lire_top/cts/trunk_balance.tcl), as clock
# and select pairs
set branch_balance_selects {fab_clk u_fab_clock_select}
set branch_root_distance 20   ;# um, a root further from its select is fed by repeaters
set branch_feed_spacing 100   ;# um between the feed's repeaters
# Global routing gives the clock layers only to clock nets that reach no
# register clock pin, so a long net with one gets a buffer at each such pin
# (flow/lire_top/cts/clock_leaf_buffers.tcl).
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set clock_leaf_span 40      ;# um, half perimeter
set clock_leaf_max_pins 4
# A tree buffer that drives only register clock pins and stands further than
# this from their box moves to their centre (flow/lire_top/cts/leaf_recentre.tcl).
set clock_leaf_recentre_distance 20   ;# um
# A leaf driver whose furthest register clock pin is further than this also
# moves to the centre of their box: half the split span below, so that any
# part that the split leaves is within reach of its centre.
# After the other steps and a legalisation, a clock pin further than it from
# its buffer moves to a leaf of its depth within reach, or to a copy of its
# buffer (flow/lire_top/cts/leaf_reach.tcl).
set clock_leaf_reach 25   ;# um, Manhattan
# A register further than that from its leaf buffer moves to the leaf of its
# depth whose buffer is nearest, if within reach and driving fewer pins than
# this (flow/lire_top/cts/leaf_outliers.tcl): the tree builder's leaves hold
# up to cts_cluster_size.
set clock_leaf_outlier_fanout 24
# A tree buffer whose register clock pins span more than this, as half
# perimeter, gets a copy for each part (flow/lire_top/cts/leaf_split.tcl).
# The tree builder clusters at 25 um of diameter, yet on the tree of
# top-route-11's placement 55 tree buffers drove registers over more than
# 50 um, up to 186 um; leaves of 20 registers over 40 um read up to 59 ps of
# clock slew at TT in its sign-off.
set clock_leaf_split_span 50   ;# um
set clock_leaf_split_min_group 3   ;# registers a part keeps at the least
set related_delay_root u_cfg_clock_select
set related_delay_clock cfg_clk
set related_delay_target core_clk
set related_delay_buffer BUFx4_ASAP7_75t_L
set related_delay_step 18   ;# ps, about one BUFx4 at the slow corner
set related_delay_limit 24
set electrical_slew_margin 20   ;# percent
set electrical_cap_margin 10    ;# percent
set electrical_max_fanout 48     ;# loads a net, in the same repair
# No wire limit in this repair: one of 150 um (top-route-12) raised the
# signal slew misses after routing from 13 to 27 pins at SS, since they sit on
# nets of 63 to 150 um from weak drivers whose wire on M2 and M3 alone gives
# the slew (design review C22), and one of 80 um buffered 6,548 nets.
# Shift mode: delay buffers on scan_clk ahead of the fab_clk select only
# (flow/lire_top/cts/shift_clock_delay.tcl), which uses the arrival procedures
# of the related clock step before it.
set shift_delay_root u_fab_clock_select
set shift_delay_reference u_core_clock_select
set shift_delay_buffer BUFx4_ASAP7_75t_L
set shift_delay_step 18     ;# ps, about one BUFx4 at the slow corner
set shift_delay_limit 24
set shift_delay_offset 40   ;# ps before the core_clk registers' mean
set forwarded_outputs {tx0_* tx1_* tx2_* tx3_*}
set forwarded_port_buffer BUFx4_ASAP7_75t_L
# Extraction took 26.6 ps from the partition's repair at 10 ps (run
# port-route-1), and flat timing reads hold a few ps worse than each level.
# Sign-off found 16 hold misses of up to 9.1 ps at the fast corner after
# routing, into the register files' write data (run top-route-6), so the top
# repairs hold with 10 ps more than the partition.
set setup_margin 25   ;# ps
set hold_margin 25    ;# ps
# The partitions' clock-to-output arcs take this early derate in the stages
# that repair hold after the tree (constraints of the functional mode, section
# on partition outputs), against the design's 0.95: about 20 ps on an arc of
# 335 ps at SS, the view's spread of 14 ps and flat timing's few ps more.
set partition_early_derate 0.89
set partition_early_derate_stages {cts global_route eco}

# ECO
# Sizing, buffering and threshold-voltage swaps on the routed database, with
# the flow's extraction at the slow corner (flow/eco.tcl). Only the nets of
# changed cells are routed again.
set eco_setup_margin 20   ;# ps
set eco_slew_margin 20    ;# percent
set eco_cap_margin 10     ;# percent
# Swaps alone, as in the partition: the ECO routes of port-route-6 and
# port-route-7 did not converge, and the top's slews of top-route-7 are
# mended at their causes before routing.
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
set eco_hold_route 0     ;# as in the partition: an ECO route on this database does not converge
# Swaps on the data paths alone: the top's scan_clk also clocks the fab_clk
# registers' select, whose functional timing this session does not read.
set eco_hold_clock_ports {}
# Functional slew and hold by flavour swaps after the shift hold ECO
# (flow/eco_func.tcl), with the setup ECO's margin kept on the paths through
# each slowed cell.
set eco_func_hold_margin 5     ;# ps
set eco_func_setup_margin 20   ;# ps
# Port-register clock balance by flavour swaps on the clock paths
# (flow/eco_clock.tcl), to the sign-off's 5% of the period less a margin.
# core_clk alone: the fab_clk registers are the reference of the fabric
# ports' delays (the register nearest the clock's mean, chosen when the
# constraints are read), and in the first ECO of top-route-11 five fab_clk
# swaps that the step's own guards passed (hold +0.6 ps at SS) changed that
# choice, so that the next session read fab_in hold at -29.5 ps at SS.
set eco_clock_balance {core_clk}
set eco_clock_margin 5   ;# ps
set eco_clock_swaps 40   ;# at most, per clock

# ROUTING
# After the tree, the crossbar band between the memory row and the
# partitions needed 90 to 100% of the horizontal tracks, and global routing
# left 186 of its 203 overflows on M6 (run top-route-3). The upper layers have
# no cell pins to reach, so they keep less in reserve. With the leaf buffers
# on the tree, 60 overflows were left after 10 extra iterations, 50 of them
# on M6 at 32% use, with M7 at 3% (run top-route-6): M6 keeps 5%, and global
# routing gets 20 iterations.
set layer_adjustments {M6 0.05 M7 0.1}
# Detailed routing, in a stage of its own, on fourteen threads of the
# machine's 15 cores: it took 1 hour 44 minutes on twelve in top-route-15
# and held 35.8 GB of the 48 GB; the global route and its repairs, which
# run on four, took the rest of that route stage's 14,655 s.
set route_threads 14
set route_end_iterations 20   ;# bounded so that a top's route ends within a session
set route_fanout_limit 1000
set route_iterations 20
# Sign-off of run top-route-9 found 852 pins over the slew limit at SS. About
# 500 sat on 15 buffered select nets of fanout 48 to 86 (the crossbar's owner
# selects, now split in the RTL, and three of the counters'); the rest on
# nets of two to five loads driven by flops and INVx1 over long wires, which
# routing made up to 12% slower than the repair after placement had left
# them. The repair at global routing keeps a margin under the limit here too,
# 20% as at the partition: it covers the 12%, and a margin of 30% on the
# interrupted first try of top-route-10 buffered 1,094 nets and left setup at
# -71.9 ps against -54.7 ps before the repair.
set route_slew_margin 20   ;# percent
set route_cap_margin 10    ;# percent
# Memory inputs: the hold repair at global routing works against 28 ps of
# uncertainty at the memories' clock pins in place of the constraints' 8 ps
# (flow/route_repair.tcl; setup keeps the constraints' 28.3 ps there). On the
# routed top of clean-signoff-1, hold at g_manager[0]'s register file input
# wdata_in[25] read +13.1 ps at FF on the placement estimate and -17.2 ps on
# the extraction: the launching register's clock came 68 ps earlier on the
# extraction, the memory's only 47 ps, since the memory's leaf is a long wire
# behind a BUFx8 whose delay the estimate and the extraction both give as
# 95 to 103 ps, where the register tree's wire delay shrinks. Sign-off read
# 13 such misses up to -12.2 ps in that run (design review C26), which no
# flavour swap of the ECO stage could mend.
set route_memory_hold_uncertainty 28    ;# ps, at memory clock pins, hold repair at global routing only
# Slew and capacitance repaired again after the hold repair and its
# legalisation (flow/route_repair.tcl). Sign-off of top-route-15 read 92 signal
# pins over the limit at SS, against 10 in top-route-14, most on nets into
# hold buffers and repeaters that stood 25 to 50 um from their drivers in the
# 10 um channel between g_bank[2]'s first two memories: the slew repair had
# run before those buffers went in and were legalised.
set route_slew_after_hold 1
# Setup repaired once more after every hold and slew repair, then hold again
# (flow/route_repair.tcl). In top-route-18 the setup repair left -15.7 ps at
# g_bank[3]'s access gate enable and the route stage ended at -52.2 ps there
# on the same estimate, after the hold repair, the slew repair after it and
# two legalisations.
set route_setup_after_hold 1
set route_memory_setup_uncertainty 28.3 ;# ps, the constraints' own setup uncertainty on core_clk
