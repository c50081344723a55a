# ELECTRICAL REPAIR
# After routing, 416 pins of the top were over the slew limit at the slow
# corner, most of them by less than a quarter and all on nets that the repair
# after placement had left just under it (run top-route-6). This repair keeps
# a margin under the limit. The scan inputs held by case analysis are lifted
# for it, since scan_mode reaches every clock select and reset synchronizer
# across the die and was left at 2.2 ns, and scan_en reaches every scan flop
# and clock gate (0.48 ns at the crossbar's gates in sign-off of top-route-7).
#
# A fanout limit splits the widest nets here too. In sign-off of top-route-10,
# 61 of the 155 pins over the slew limit at SS sat on two select nets of
# fanout 74 and 92 in boxes of 26 x 12 and 35 x 12 um: the first read 158 ps
# on the placement estimate after the tree and 386 ps extracted after
# routing, where its 110 um of wire ran on M2 and M3 through 300 vias among
# its 74 pins, which no margin on the estimate covered.
set held_inputs [get_ports {scan_mode scan_en scan_in*}]
unset_case_analysis $held_inputs
estimate_parasitics -placement
set_max_fanout $electrical_max_fanout [current_design]
repair_design -slew_margin $electrical_slew_margin -cap_margin $electrical_cap_margin
set_case_analysis 0 $held_inputs
