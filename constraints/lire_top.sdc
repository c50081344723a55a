# CORE CLOCK
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# REGISTER CLOCK
# cfg_clk is core_clk divided by two at the source, with rising edges aligned, so paths between
# the two clocks are timed as they stand and need no synchronizer.
create_clock -name cfg_clk -period 1882 -waveform {0 941} [get_ports cfg_clk]
set_clock_uncertainty -setup 56.5 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# FABRIC CLOCK
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# RECEIVE CLOCKS
foreach port {0 1 2 3} {
  create_clock -name rx_fclk$port -period 940.9 [get_ports "rx_fclk\[$port\]"]
  set_clock_uncertainty -setup 28.3 [get_clocks rx_fclk$port]
  set_clock_uncertainty -hold 8 [get_clocks rx_fclk$port]
}

# TRANSMIT CLOCKS
foreach port {0 1 2 3} {
  create_generated_clock -name tx_fclk$port -source [get_ports core_clk] -divide_by 1 -invert [get_ports "tx_fclk\[$port\]"]
  set_clock_uncertainty -setup 28.3 [get_clocks tx_fclk$port]
  set_clock_uncertainty -hold 8 [get_clocks tx_fclk$port]
}

# FUNCTIONAL MODE
# Scan mode off, so every clock select passes its functional clock and every synchronized reset follows its pin.
set_case_analysis 0 [get_ports scan_mode]
# Shift off, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Outside test the scan inputs are held low, and with scan_en low no flop takes them.
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] lire_electrical.sdc]

# MEMORIES
# The memories have a typical view only, so their delays and checks take twice the cells' derate.
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# RECEIVE INTERFACES
foreach port {0 1 2 3} {
  set rx_inputs [get_ports "rx${port}_*"]
  set_input_delay -clock rx_fclk$port -max 470 $rx_inputs
  set_input_delay -clock rx_fclk$port -min 110 $rx_inputs
}

# TRANSMIT INTERFACES
foreach port {0 1 2 3} {
  set tx_outputs [get_ports "tx${port}_*"]
  set_output_delay -clock tx_fclk$port -max 300 $tx_outputs
  set_output_delay -clock tx_fclk$port -min -300 $tx_outputs
}

# REGISTER INTERFACE
set cfg_edge [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set_input_delay {*}$cfg_edge -max 940 $axi_inputs
set_input_delay {*}$cfg_edge -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_output_delay {*}$cfg_edge -max 940 $axi_outputs
set_output_delay {*}$cfg_edge -min 0 $axi_outputs

# FABRIC INTERFACE
set fab_edge [at_mean_arrival fab_clk]
set_input_delay {*}$fab_edge -max 450 [get_ports fab_in*]
set_input_delay {*}$fab_edge -min 0 [get_ports fab_in*]
set_output_delay {*}$fab_edge -max 450 [get_ports fab_out*]
set_output_delay {*}$fab_edge -min 0 [get_ports fab_out*]

# SCAN OUTPUTS
# Outside test the scan outputs show the chains' last registers, which only the tester reads.
# Every chain ends on a core_clk register. Chains 0 to 31 leave a partition, which already spends
# its own north budget of 470 ps on the way to its pin, so the top's outputs keep 200 ps for the
# tester and give the rest of the period to the partition and the wire across the top (run
# top-route-2: with 470 ps on both sides of the boundary, scan_out[7] missed by 148.8 ps).
set core_edge [at_mean_arrival core_clk]
set_output_delay {*}$core_edge -max 200 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# RESETS
# The reset pins are asynchronous and reach only the clear pins of the reset synchronizers, the
# top's and the receive ones in the partitions, which absorb any phase. The bound keeps the wire
# within one core period. These exceptions start at the pins, so the path from u_core_reset_sync
# to the partitions' core_reset_n pins is timed as any other core_clk path.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n rx_rst_n*}]
# Removal on a synchronizer's first stage has no meaning, since the second stage resolves it.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n rx_rst_n*}]

# SCAN CROSSINGS
# Each of the top's chains passes from cfg_clk to fab_clk and from fab_clk to core_clk through a
# lockup latch, and no functional path joins those clocks. With scan_en low no flop takes its scan
# input, and shift mode times these paths on scan_clk alone. In the functional modes the wire is
# still bounded to one core period, as the reset inputs are, so that no crossing is left without a
# limit (sign-off of run top-route-6 found the earlier false paths unbounded); removal between
# unrelated clocks has no meaning. The chains and their latches exist only once the layout is
# stitched, so a netlist without them gets no such exception.
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
  set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks fab_clk]
  set_max_delay 941 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks fab_clk]
  set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
}

# PARTITION OUTPUTS IN THE FLOW
# A partition's timing view gives each output one arc, from its latest path. The earliest path to
# the same output reaches the pin up to 14 ps (about 4%) sooner, which only flat timing sees: the
# top's sign-off read hold at u_port3's store_release_at[14] met by 0.6 ps at SS, flat timing
# -11.0 ps (run top-route-11 with port-route-9), and flat timing reads a block's own hold a few ps
# worse again. The flow's repairs after the tree therefore take the partitions' arcs with an early
# derate 6 points below the design's, so that hold into the top's registers keeps that spread in
# hand. The flow's settings give the derate and the stages; sign-off reads neither, so this
# derate is the flow's margin and never part of the sign-off constraints.
if {[info exists ::partition_early_derate] && [info exists ::stage] && $::stage in $::partition_early_derate_stages} {
  set_timing_derate -early -cell_delay $::partition_early_derate [get_cells u_port*]
}
