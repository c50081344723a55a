# u_port3 is given no parasitics at all, so its nets must show as unannotated.
dict unset parasitics u_port3
