# SCAN CLOCK
# In shift the top's clock select drives core_clk from scan_clk, so both pins carry the one test clock.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# TRANSMIT CLOCK
# tx_fclk forwards the inverted core_clk pin, which carries scan_clk in shift.
create_generated_clock -name tx_fclk -source [get_ports core_clk] -master_clock scan_clk -divide_by 1 -invert [get_ports tx_fclk]

# SHIFT MODE
# Scan mode on, so the receive clock select passes scan_clk and the synchronized receive reset stays
# inactive. The top's core reset synchronizer holds core_reset_n high in the same way.
set_case_analysis 1 [get_ports scan_mode]
# Shift on, so every scan flop takes its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lire_electrical.sdc]
source /opt/signoff/sdc.tcl

# SCAN CHAINS AND OTHER PINS
# Outside the block every pin takes up to 30% of the scan period, which the tester easily allows.
set scan_edge [at_mean_arrival scan_clk]
set shift_inputs [get_ports {rx_data* rx_parity* rx_start rx_end rx_empty* rx_error scan_in* core_reset_n reg_valid reg_write reg_addr* reg_wdata* reg_wstrb* credit_return insert_desc_* insert_valid insert_index* insert_data* insert_coming* partner_in_*}]
set_input_delay {*}$scan_edge -max 3000 $shift_inputs
set_input_delay {*}$scan_edge -min 0 $shift_inputs
set shift_outputs [get_ports {tx_data* tx_parity* tx_start tx_end tx_empty* tx_error scan_out* reg_rdata* store_* insert_take partner_out_* event*}]
set_output_delay {*}$scan_edge -max 3000 $shift_outputs
set_output_delay {*}$scan_edge -min 0 $shift_outputs

# RECEIVE RESET
# rx_rst_n is asynchronous and reaches only the clear pins of the receive reset synchronizer,
# which absorbs any phase. The bound keeps the wire within one core period.
set_max_delay 941 -ignore_clock_latency -from [get_ports rx_rst_n]
# Removal on a synchronizer's first stage has no meaning, since the second stage resolves it.
set_false_path -hold -from [get_ports rx_rst_n]
