# TRUNK BALANCE
# Mean arrivals at the slow corner with the placement estimate, in ps. A
# partition's registers count as its pin's arrival plus the partition's
# insertion budget, which its own flow delivers
# (flow/lire_port/cts/insertion_budget.tcl).
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set corners [lindex [dict values $times] 0]
  return [expr {1e12 * ([dict exists $corners slow] ? [dict get $corners slow] : [lindex [dict values $corners] 0])}]
}

proc register_means {} {
  estimate_parasitics -placement
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sum 0.0
    foreach corners [dict values $pins] {
      set sum [expr {$sum + ([dict exists $corners slow] ? [dict get $corners slow] : [lindex [dict values $corners] 0])}]
    }
    dict set means $clock [expr {1e12 * $sum / [dict size $pins]}]
  }
  return $means
}

# Delay buffers between a net and the given loads, placed at the first load
proc delay_chain {net loads count} {
  global block balance_count balance_master
  if {$count <= 0} {
    return
  }
  set box [[lindex $loads 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set output $net
  for {set index 0} {$index < $count} {incr index} {
    set name trunk_delay_$balance_count
    set buffer [odb::dbInst_create $block $balance_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $output
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    incr balance_count
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

set balance_master [[ord::get_db] findMaster $balance_buffer]
set balance_count 0
set core_net [[[$block findInst $trunk_select] findITerm Y] getNet]
set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $trunk_partition_master} {set inst} else continue
}]
proc partition_arrivals {} {
  global partitions trunk_partition_insertion
  set arrivals {}
  foreach inst $partitions {
    dict set arrivals [$inst getName] [expr {[pin_arrival [get_pins [$inst getName]/core_clk]] + $trunk_partition_insertion}]
  }
  return $arrivals
}

# TOP'S TREE AGAINST THE PARTITIONS
# When the partitions' registers come later than the top's, the top's own
# tree is delayed at its root, so that no partition trunk has to be slowed
# beyond the longest one.
set top_mean [dict get [register_means] core_clk]
set latest [tcl::mathfunc::max {*}[dict values [partition_arrivals]]]
set start $top_mean
set tree_loads [lmap iterm [$core_net getITerms] {
  if {![$iterm isOutputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {set iterm} else continue
}]
# One buffer at a time, each measured: the first buffer added less delay than
# the ones after it, and a count set from the first overshot the latest
# partition by 49 ps (run top-route-9: 593.0 to 700.7 ps against 651.4 ps
# with 5 buffers), which every partition branch then had to follow.
while {$latest - $top_mean > $balance_step / 2.0 && $balance_count < $balance_limit} {
  set was $top_mean
  delay_chain [[lindex $tree_loads 0] getNet] $tree_loads 1
  set top_mean [dict get [register_means] core_clk]
  if {$top_mean - $latest > $latest - $was} {
    # This buffer overshoots by more than the gap it closed: take it out.
    set buffer [[lindex $tree_loads 0] getNet]
    set inst [[lindex [lmap iterm [$buffer getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0] getInst]
    set input [[$inst findITerm A] getNet]
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $buffer
    incr balance_count -1
    set top_mean [dict get [register_means] core_clk]
    break
  }
}
utl::info FLW 93 [format "core_clk: top registers %.1f ps before and %.1f ps after %d delay buffers, latest partition %.1f ps" \
  $start $top_mean $balance_count $latest]

# PARTITIONS AGAINST THE TOP
# Each partition's branch gets delay buffers next to its pin, measured one
# partition at a time, so that its registers meet the top's mean.
foreach inst $partitions {
  set pin [$inst findITerm core_clk]
  set arrival [dict get [partition_arrivals] [$inst getName]]
  set before $balance_count
  set gap [expr {$top_mean - $arrival}]
  if {$gap > $balance_step / 2.0} {
    delay_chain [$pin getNet] [list $pin] 1
    estimate_parasitics -placement
    set first [dict get [partition_arrivals] [$inst getName]]
    set step [expr {max($first - $arrival, 1.0)}]
    delay_chain [$pin getNet] [list $pin] [expr {int(round(($top_mean - $first) / $step))}]
    estimate_parasitics -placement
    set arrival [dict get [partition_arrivals] [$inst getName]]
    while {$top_mean - $arrival > $step / 2.0 && $balance_count - $before < $balance_limit} {
      delay_chain [$pin getNet] [list $pin] 1
      estimate_parasitics -placement
      set arrival [dict get [partition_arrivals] [$inst getName]]
    }
  }
  utl::info FLW 94 [format "%s registers at %.1f ps after %d delay buffers, top's at %.1f ps" \
    [$inst getName] $arrival [expr {$balance_count - $before}] $top_mean]
}

# FABRIC STAGES
# The first stage sits next to the pin, so its select gets delay buffers
# until its registers meet the second stage's.
proc root_select {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match *clock_select [$driver getName]]} {
      return $driver
    }
    set input [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
    set net [$input getNet]
  }
}

proc fabric_means {} {
  estimate_parasitics -placement
  set sums {}
  set counts {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] fab_clk] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set select [[root_select [[$inst findITerm CLK] getNet]] getName]
    set time [expr {[dict exists $corners slow] ? [dict get $corners slow] : [lindex [dict values $corners] 0]}]
    if {![dict exists $sums $select]} {
      dict set sums $select 0.0
      dict set counts $select 0
    }
    dict set sums $select [expr {[dict get $sums $select] + $time}]
    dict incr counts $select
  }
  return [dict map {select sum} $sums {expr {1e12 * $sum / [dict get $counts $select]}}]
}

set means [fabric_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {select mean} $means {
  set before $balance_count
  set gap [expr {$latest - $mean}]
  if {$gap > $balance_step / 2.0} {
    set input [[$block findInst $select] findITerm A1]
    delay_chain [$input getNet] [list $input] 1
    set step [expr {max([dict get [fabric_means] $select] - $mean, 1.0)}]
    delay_chain [$input getNet] [list $input] [expr {int(round(($gap - $step) / $step))}]
  }
  utl::info FLW 95 [format "fab_clk registers behind %s at %.1f ps, %d delay buffers for a gap of %.1f ps" \
    $select $mean [expr {$balance_count - $before}] $gap]
}
set means [fabric_means]
utl::info FLW 96 "fab_clk registers after balance: [dict map {select mean} $means {format %.1f $mean}]"

# BRANCHES OF ONE SELECT
# The tree builder clones a select and builds the clone its own tree; cts.tcl
# puts that tree back on the select's output, and the branches are then not
# balanced against each other. In run top-route-9 the clone's root stood at
# its registers by the east edge, 85 ps of wire from the select, and the
# fab_out registers on it clocked 86 ps after the rest: fab_clk skew read
# 96.6 ps, and output setup at fab_out[79] -32.5 ps in sign-off, where the
# mean-arrival reference fell on the early branch (the flow's fell on the
# late one and read +54.5 ps). Each branch's root gets delay buffers until
# its registers' mean meets the latest branch's.
proc branch_root {net select} {
  set below ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver getName] eq $select} {
      return $below
    }
    # Delay buffers put in by this balance keep the branch under its root.
    if {![string match trunk_delay_* [$driver getName]]} {
      set below $driver
    }
    set input [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
    set net [$input getNet]
  }
}

proc branch_means {clock select} {
  estimate_parasitics -placement
  set sums {}
  set counts {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set root [branch_root [[$inst findITerm CLK] getNet] $select]
    if {$root eq ""} {
      continue
    }
    set time [expr {[dict exists $corners slow] ? [dict get $corners slow] : [lindex [dict values $corners] 0]}]
    set name [$root getName]
    if {![dict exists $sums $name]} {
      dict set sums $name 0.0
      dict set counts $name 0
    }
    dict set sums $name [expr {[dict get $sums $name] + $time}]
    dict incr counts $name
  }
  return [dict map {root sum} $sums {expr {1e12 * $sum / [dict get $counts $root]}}]
}

# A root far from its select keeps its place at its level-1 buffers and is fed
# from a buffer beside the select, with a repeater every branch_feed_spacing
# of the way, so that the select (an AO22) drives short stubs and no long wire
# hangs on one buffer (in top-route-9 the select drove 39 fF at 264 ps of
# slew). Moving the root beside the select instead left 280.8 um of wire ahead
# of its two level-1 buffers, at 0.462 ns of slew in sign-off of
# clean-signoff-2.
set feed_master [[ord::get_db] findMaster $cts_root_buffer]
set feed_count 0
foreach {clock select} $branch_balance_selects {
  set select_box [[$block findInst $select] getBBox]
  set select_net [[[$block findInst $select] findITerm Y] getNet]
  set roots [lmap iterm [$select_net getITerms] {
    if {[$iterm isOutputSignal]} continue else {set iterm}
  }]
  foreach iterm $roots {
    set box [[$iterm getInst] getBBox]
    set dx [expr {[$box xMin] - [$select_box xMax]}]
    set dy [expr {[$box yMin] - [$select_box yMin]}]
    set distance [expr {(abs($dx) + abs($dy)) / 1000.0}]
    if {$distance <= $branch_root_distance} {
      continue
    }
    set steps [expr {int(ceil($distance / $branch_feed_spacing))}]
    set net $select_net
    for {set step 0} {$step < $steps} {incr step} {
      set name branch_feed_$feed_count
      set buffer [odb::dbInst_create $block $feed_master $name]
      set x [expr {[$select_box xMax] + $dx * $step / $steps}]
      set y [expr {[$select_box yMin] + $dy * $step / $steps}]
      $buffer setLocation [expr {$x - $x % 4}] [expr {$y - $y % 4}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      incr feed_count
    }
    $iterm disconnect
    $iterm connect $net
    utl::info FLW 58 [format "%s fed from %s over %.1f um through %d buffers" \
      [[$iterm getInst] getName] $select $distance $steps]
  }
}

foreach {clock select} $branch_balance_selects {
  set means [branch_means $clock $select]
  utl::info FLW 56 "$clock branches of $select before balance: [dict map {root mean} $means {format %.1f $mean}]"
  if {[dict size $means] < 2} {
    continue
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {root mean} $means {
    set before $balance_count
    set input [[$block findInst $root] findITerm A]
    while {$latest - $mean > $balance_step / 2.0 && $balance_count - $before < $balance_limit} {
      delay_chain [$input getNet] [list $input] 1
      set mean [dict get [branch_means $clock $select] $root]
    }
    utl::info FLW 57 [format "%s branch %s at %.1f ps after %d delay buffers, latest %.1f ps" \
      $clock $root $mean [expr {$balance_count - $before}] $latest]
  }
}
