# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# TRANSMIT CLOCKS
# Each partition forwards its inverted core_clk pin, which the top's clock select drives from scan_clk in shift.
foreach port {0 1 2 3} {
  create_generated_clock -name tx_fclk$port -source [get_ports scan_clk] -divide_by 1 -invert [get_ports "tx_fclk\[$port\]"]
}

# SHIFT MODE
# Scan mode on, so every clock select passes scan_clk and every synchronized reset stays inactive.
set_case_analysis 1 [get_ports scan_mode]
# Shift on, so every scan flop takes its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the receive clocks low in shift, since each partition shifts its receive side on scan_clk.
set_case_analysis 0 [get_ports rx_fclk*]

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

# SCAN CHAINS AND OTHER PINS
# Outside the block every pin takes up to 30% of the scan period, which the tester easily allows.
set scan_edge [at_mean_arrival scan_clk]
set shift_inputs [get_ports {rx0_* rx1_* rx2_* rx3_* s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready fab_in* scan_in*}]
set_input_delay {*}$scan_edge -max 3000 $shift_inputs
set_input_delay {*}$scan_edge -min 0 $shift_inputs
set shift_outputs [get_ports {tx0_* tx1_* tx2_* tx3_* s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* fab_out* scan_out*}]
set_output_delay {*}$scan_edge -max 3000 $shift_outputs
set_output_delay {*}$scan_edge -min 0 $shift_outputs

# RESETS
# The reset pins are asynchronous and reach only the clear pins of the reset synchronizers, the
# top's and the receive ones in the partitions, which absorb any phase. The bound keeps the wire
# within one core period. In shift, scan_mode holds every synchronizer's output inactive, the
# partitions' core_reset_n pins too.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n rx_rst_n*}]
# Removal on a synchronizer's first stage has no meaning, since the second stage resolves it.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n rx_rst_n*}]
