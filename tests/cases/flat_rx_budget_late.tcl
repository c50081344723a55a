# Port 1's receive data arrives 470 ps later than its budget allows, so the
# receive setup check of u_port1 must miss.
lappend extra_constraints {set_input_delay -clock rx_fclk1 -max 940 [get_ports rx1_*]}
