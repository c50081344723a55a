# The top's netlist is read in place of the partition's, so the four
# instances of lire_port are left unlinked.
dict set netlists lire_port [dict get $netlists lire_top]
