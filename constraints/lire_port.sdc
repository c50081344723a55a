# CORE CLOCK
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# RECEIVE CLOCK
create_clock -name rx_fclk -period 940.9 [get_ports rx_fclk]
set_clock_uncertainty -setup 28.3 [get_clocks rx_fclk]
set_clock_uncertainty -hold 8 [get_clocks rx_fclk]

# TRANSMIT CLOCK
# The session that writes the partition's timing views sets timing_view and leaves this clock out,
# because write_timing_model would make tx_fclk a clock pin of its own and drop its arc from core_clk.
set forwarded_clock [expr {![info exists ::timing_view] || !$::timing_view}]
if {$forwarded_clock} {
  create_generated_clock -name tx_fclk -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_fclk]
  set_clock_uncertainty -setup 28.3 [get_clocks tx_fclk]
  set_clock_uncertainty -hold 8 [get_clocks tx_fclk]
}

# FUNCTIONAL MODE
# Scan mode off, so the receive clock select passes rx_fclk and the synchronized receive reset follows its pin.
set_case_analysis 0 [get_ports scan_mode]
# Shift off, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Outside test the scan inputs are held low, and with scan_en low no flop takes them.
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] lire_electrical.sdc]
source /opt/signoff/sdc.tcl

# RECEIVE INTERFACE
set rx_inputs [get_ports {rx_data* rx_parity* rx_start rx_end rx_empty* rx_error}]
set_input_delay -clock rx_fclk -max 470 $rx_inputs
set_input_delay -clock rx_fclk -min 110 $rx_inputs

# TRANSMIT INTERFACE
if {$forwarded_clock} {
  set tx_outputs [get_ports {tx_data* tx_parity* tx_start tx_end tx_empty* tx_error}]
  set_output_delay -clock tx_fclk -max 300 $tx_outputs
  set_output_delay -clock tx_fclk -min -300 $tx_outputs
}

# NORTH INTERFACE
# Both sides register these pins, so the wire between the partition and the top gets half a
# core period on each side of the boundary.
set core_edge [at_mean_arrival core_clk]
set north_inputs [get_ports {reg_valid reg_write reg_addr* reg_wdata* reg_wstrb* credit_return insert_desc_* insert_valid insert_index* insert_data* insert_coming* partner_in_*}]
set_input_delay {*}$core_edge -max 470 $north_inputs
set_input_delay {*}$core_edge -min 0 $north_inputs
set north_outputs [get_ports {reg_rdata* store_* insert_take partner_out_* event* scan_out*}]
set_output_delay {*}$core_edge -max 470 $north_outputs
set_output_delay {*}$core_edge -min 0 $north_outputs

# CORE RESET
# core_reset_n is launched by the output flop of the top's core reset synchronizer. Like reg_wdata,
# it runs from one top register to all four partitions, so it takes the same north budget. Its fall
# follows core_rst_n at once and at any phase. That is harmless, because every register that it
# resets stays in reset for the whole pulse, and only the release needs this timing.
set_input_delay {*}$core_edge -max 470 [get_ports core_reset_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_reset_n]

# RECEIVE RESET
# rx_rst_n is asynchronous and reaches only the clear pins of the receive reset synchronizer,
# which absorbs any phase. The bound keeps the wire within one core period.
set_max_delay 941 -ignore_clock_latency -from [get_ports rx_rst_n]
# Removal on a synchronizer's first stage has no meaning, since the second stage resolves it.
set_false_path -hold -from [get_ports rx_rst_n]

# RECEIVE TO CORE CROSSING
# The write pointer in Gray code, the write side's reset flag and the FIFO words reach core_clk at
# any phase. One receive period of wire and logic keeps a pointer's bits within one sampling edge.
set_max_delay 940.9 -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_clocks core_clk]
# Hold between unrelated edges means nothing at the synchronizers' first stages.
set_false_path -hold -from [get_clocks rx_fclk] -to [get_cells {u_elastic_fifo/u_write_pointer_sync/stage[* u_elastic_fifo/u_write_flag_sync/stage[*}]
# The FIFO words are read only after the write pointer has crossed, so their hold is not at risk.
set_false_path -hold -from [get_cells {u_elastic_fifo/entry[*}] -to [get_clocks core_clk]

# CORE TO RECEIVE CROSSING
# The read pointer in Gray code and the read side's reset flag reach rx_fclk at any phase.
set_max_delay 940.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk]
# Hold between unrelated edges means nothing at the synchronizers' first stages.
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_elastic_fifo/u_read_pointer_sync/stage[* u_elastic_fifo/u_read_flag_sync/stage[*}]
