# SHIFT CLOCK BALANCE
# In shift mode every register takes scan_clk through its domain's clock
# select, and shift mode's port budgets count from the mean scan_clk arrival
# over all the top's registers, most of which are core_clk's. The fab_clk
# tree is small (366 ps against 600 to 725 ps for core_clk in flat timing of
# run top-route-6), so in shift the pass-through's outputs left about 300 ps
# before that mean. The shift repair then put about seven hold buffers on
# each fab_out path, and those paths missed functional setup at the slow
# corner by 39.8 ps after global route (make run of 906ed1e).
#
# Delay buffers therefore go between scan_clk and the scan input of the
# fab_clk select alone, which the functional clock does not pass, until the
# fab_clk registers' shift arrival lies shift_delay_offset before the core_clk
# registers'. The offset leaves the pass-through's inputs their hold margin in
# shift while its outputs launch late enough.
#
# This session holds the functional SDC, so shift arrivals are composed from
# two measurements: a probe clock on scan_clk gives the arrival at each
# select's scan input, and the functional clock gives the tree's delay from
# the select's functional input to its registers. The same select cell passes
# either input.

# SCAN CLOCK NETS
# In the functional mode scan_clk is no clock, so the nets from its port
# through the placement repair's buffers to the selects' scan inputs were
# routed as signals, while the shift sessions estimate them as clock nets on
# M5. On the routed top of clean-signoff-1 the fab_clk select's feed net read
# 24.7 fF on the tree stage's estimate and 35.7 fF extracted, with a slew of
# 94 ps into the first delay buffer, and the fab_clk registers' shift arrival
# at FF rose from 384.5 to 437.9 ps: fab_in[91] read +37.2 ps of shift hold
# at the tree stage and -27.5 ps in sign-off. These nets are marked as clock
# nets here, so that they are routed on the clock layers as their estimate
# assumes.
set scan_nets [list [[$block findBTerm scan_clk] getNet]]
set marked [dict create]
while {[llength $scan_nets] > 0} {
  set net [lindex $scan_nets 0]
  set scan_nets [lrange $scan_nets 1 end]
  if {[dict exists $marked [$net getName]]} {
    continue
  }
  $net setSigType CLOCK
  dict set marked [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend scan_nets [$output getNet]
      }
    }
  }
}
utl::info FLW 178 "[dict size $marked] scan_clk nets marked as clock nets: [join [lsort [dict keys $marked]] {, }]"

proc pin_clock_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {[dict size $times] != 1} {
    utl::error FLW 81 "expected one clock at [get_full_name $pin], found [dict size $times]"
  }
  return [expr {1e12 * [lindex [dict values [lindex [dict values $times] 0]] 0]}]
}

# Arrival in shift mode, in ps, of the registers behind a select
proc shift_arrival {select clock} {
  set func_pin [get_pins $select/A1]
  set scan_pin [get_pins $select/B1]
  set tree [expr {[pins_mean_arrival [register_pins $clock]] - [pin_clock_arrival $func_pin]}]
  return [expr {[pin_clock_arrival $scan_pin] + $tree}]
}

create_clock -name scan_clk_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk_probe]
estimate_parasitics -placement
set register_latencies [::clock_arrival::latencies [::clock_arrival::macros]]

set core_shift [shift_arrival $shift_delay_reference core_clk]
set fab_start [shift_arrival $shift_delay_root fab_clk]
set target [expr {$core_shift - $shift_delay_offset}]
utl::info FLW 82 [format "Shift arrivals before: core_clk registers %.1f ps, fab_clk registers %.1f ps" \
  $core_shift $fab_start]

set delay_master [[ord::get_db] findMaster $shift_delay_buffer]
set select [$block findInst $shift_delay_root]
set scan_iterm [$select findITerm B1]
set arrival $fab_start
set added 0
set batch 1
while {$arrival < $target - $shift_delay_step / 2.0 && $added < $shift_delay_limit} {
  for {set index 0} {$index < $batch && $added < $shift_delay_limit} {incr index} {
    # Each buffer goes between the select's scan input and the net that fed it.
    set feed [$scan_iterm getNet]
    set buffer [odb::dbInst_create $block $delay_master scan_clk_fab_delay_$added]
    $buffer setLocation {*}[$select getLocation]
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block scan_clk_fab_delay_${added}_net]
    $delayed setSigType CLOCK
    $scan_iterm disconnect
    $scan_iterm connect $delayed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $delayed
    incr added
  }
  estimate_parasitics -placement
  set arrival [shift_arrival $shift_delay_root fab_clk]
  set step [expr {($arrival - $fab_start) / $added}]
  if {$step <= 0} {
    utl::error FLW 83 "delay buffers on the scan input of $shift_delay_root added no delay"
  }
  set batch [expr {max(1, int(($target - $arrival) / $step))}]
}
utl::info FLW 84 [format "Shift arrivals after %d delay buffers: fab_clk registers %.1f ps, target %.1f ps" \
  $added $arrival $target]
if {$arrival < $target - $shift_delay_step / 2.0} {
  utl::warn FLW 85 "fab_clk registers stay [format %.1f [expr {$target - $arrival}]] ps early in shift after $added buffers"
}

delete_clock [get_clocks scan_clk_probe]
set register_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
