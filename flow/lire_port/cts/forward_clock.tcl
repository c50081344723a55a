# FORWARDED CLOCK
# tx_fclk is the inverted core_clk. Its inverter takes the leaf of the tree
# that clocks most transmit flops, so that the forwarded edge sees the same
# insertion as the data and stays half a period from it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 31 "[$net getName] has no driving cell"
}
set forward_inverter [net_driver [[$block findBTerm tx_fclk] getNet]]
while {[string match BUF* [[$forward_inverter getMaster] getName]]} {
  set forward_inverter [net_driver [[$forward_inverter findITerm A] getNet]]
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match {u_tx_launch/tx_*} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    dict incr leaves [[[$inst findITerm CLK] getNet] getName]
  }
}
set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
set input_pin [$forward_inverter findITerm A]
$input_pin disconnect
$input_pin connect [$block findNet $leaf]
utl::info FLW 30 "[$forward_inverter getName] takes clock leaf $leaf, which clocks [dict get $leaves $leaf] transmit flops"
