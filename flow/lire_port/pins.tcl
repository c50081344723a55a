source flow/pins.tcl

# SOUTH WEST, RECEIVE
set receive [port_names {rx_data* rx_parity* rx_start rx_end rx_empty* rx_error}]
set receive [linsert $receive [expr {[llength $receive] / 2}] rx_fclk]
place_pin_row [linsert $receive 0 rx_rst_n] $pin_layers south {*}$south_west_span

# SOUTH EAST, TRANSMIT
set transmit [port_names {tx_data* tx_parity* tx_start tx_end tx_empty* tx_error}]
set transmit [linsert $transmit [expr {[llength $transmit] / 2}] tx_fclk]
place_pin_row $transmit $pin_layers south {*}$south_east_span

# NORTH
# Insert pins lie over the FIFO read point in the west, store pins over the
# apply stage in the east, and the clock enters near the middle. Every port
# not named here joins the middle group.
set insert [port_names {insert_*}]
set store [port_names {store_*}]
set control [port_names {credit_return partner_* reg_* core_reset_n core_clk}]
set south [concat $receive $transmit rx_rst_n]
foreach name [port_names *] {
  if {$name ni [concat $insert $store $control $south]} {
    lappend control $name
  }
}
place_pin_row [concat $insert $control $store] $pin_layers north {*}$north_span
