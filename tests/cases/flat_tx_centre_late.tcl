# The board loads port 2's forwarded clock pin with 60 fF, which delays
# tx_fclk[2] well past the eye centre at every corner, so the centring check
# of u_port2 must miss (run at TT, where the design itself meets every row).
lappend extra_constraints {set_load 60 [get_ports {tx_fclk[2]}]}
