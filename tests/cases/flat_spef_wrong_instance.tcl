# u_port2 is given the top's parasitics, whose net names exist nowhere inside
# the partition, so its nets must show as unannotated.
dict set parasitics u_port2 [dict get $parasitics lire_top]
