# RELATED CLOCK DELAY
# cfg_clk and core_clk leave the source with aligned edges and their paths are
# timed as one core period, but the cfg_clk tree is a small one: it arrived
# 108 to 244 ps after its pin, against 286 ps at the core_clk registers (run
# top-route-2), and every path from cfg_clk into core_clk needed hold buffers.
# Buffers go between the cfg_clk select and its tree, one at a time, until the
# mean arrivals at the registers meet within a buffer's delay at the slow
# corner.
source /opt/signoff/sdc.tcl

proc mean_arrival {clock corner} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    set sum [expr {$sum + [dict get $corners $corner]}]
    incr count
  }
  return [expr {1e12 * $sum / $count}]
}

set delay_master [[ord::get_db] findMaster $related_delay_buffer]
set select [$block findInst $related_delay_root]
set root_net [[$select findITerm Y] getNet]
set added 0
while 1 {
  estimate_parasitics -placement
  set target [mean_arrival $related_delay_target slow]
  set arrival [mean_arrival $related_delay_clock slow]
  utl::info FLW 43 [format "%s registers at %.1f ps, %s registers at %.1f ps after %d delay buffers" \
    $related_delay_clock $arrival $related_delay_target $target $added]
  if {$arrival >= $target - $related_delay_step / 2.0 || $added >= $related_delay_limit} {
    break
  }
  set buffer [odb::dbInst_create $block $delay_master ${related_delay_clock}_delay_$added]
  $buffer setLocation {*}[$select getLocation]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block ${related_delay_clock}_delay_${added}_net]
  $buffered setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $buffered
  incr added
}
if {$arrival < $target - $related_delay_step / 2.0} {
  utl::warn FLW 44 "$related_delay_clock stays [format %.1f [expr {$target - $arrival}]] ps early after $added buffers"
}
