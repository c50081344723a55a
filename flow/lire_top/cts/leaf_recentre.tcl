# LEAF DRIVERS AT THEIR REGISTERS
# In sign-off of run top-route-9, 69 clock pins were over the clock slew
# limit at TT (116.6 ps against 60 ps). The worst leaf, clknet_4_9__leaf_cfg_clock,
# had its BUFx12 driver at y = 248.9 um in the memory row and its nine
# register slave flops at y = 159 to 194 um, 55 to 90 um away: the tree
# builder leaves a leaf driver between its parent and its cluster, and the
# legaliser had put it in a channel of the memory row. Each tree buffer that
# drives only register and clock-gate clock pins, and stands more than
# clock_leaf_recentre_distance from the box of those pins, moves to their
# centre. The stage's detailed placement legalises it there.
#
# The tree builder also hangs dummy loads (clkload*, a buffer or inverter
# with a floating output) on some leaves to balance them. The rule counted
# those as foreign loads, so in top-route-10 it left clkbuf_4_1_0_cfg_clock
# at y = 240.6 um with its 16 register clock pins at y = 166 to 195 um and a
# dummy load beside itself: 118.0 ps of clock slew at TT in sign-off. A
# dummy load is now left out of the box and moves with its driver.
#
# A driver that stands inside or near its box can still be far from its
# furthest pin. On the tree of the trial top-trial-18, clknet_leaf_3 of
# g_bank[0].u_bank's out_clk drove three registers with its BUFx8 41.2 um from
# the furthest, a leaf of the kind that read 67.8 ps of clock slew at TT in
# sign-off of top-route-15 (g_bank[0].u_bank/out_data[187], 21.4 fF of wire).
# A driver whose furthest clock pin is further than clock_leaf_reach also
# moves, when the centre of the box brings that pin at least 1 um nearer. Any
# move goes to the centre of the pins' box, where the furthest pin is
# nearest, since the leaf's worst clock slew is at its furthest pin.

# The register and clock-gate clock pins of a net, and its dummy loads, or
# two empty lists if any other load is on it
proc leaf_sinks_only {net} {
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
      continue
    }
    if {![regexp {^(S?DFF|SDF|DHL|DLL|ICG)} $name]} {
      return {{} {}}
    }
    lappend sinks $iterm
  }
  return [list $sinks $dummies]
}

#
# The tree builder's repair of long clock wires (-repair_clock_nets) puts its
# buffers (wire*) along the wire, not at its end: in top-route-11, wire32000
# stood 90 um from its 11 cfg_clk registers, whose box was 5 x 2 um, and they
# read up to 80 ps of clock slew at TT in sign-off. Such a buffer on a clock
# net moves to its registers as a tree buffer does.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_|wire)} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  lassign [leaf_sinks_only [$output getNet]] sinks dummies
  if {[llength $sinks] == 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set dx [expr {max(0, max($x0 - $cx, $cx - $x1))}]
  set dy [expr {max(0, max($y0 - $cy, $cy - $y1))}]
  set dbu [$block getDbUnitsPerMicron]
  set distance [expr {($dx + $dy) / double($dbu)}]
  # The furthest pin from where the driver stands, and from the box's centre
  set reach [expr {(max($cx - $x0, $x1 - $cx) + max($cy - $y0, $y1 - $cy)) / double($dbu)}]
  set centre_reach [expr {(($x1 - $x0) / 2 + ($y1 - $y0) / 2) / double($dbu)}]
  if {$distance <= $clock_leaf_recentre_distance
      && ($reach <= $clock_leaf_reach || $reach - $centre_reach < 1.0)} {
    continue
  }
  set nx [expr {($x0 + $x1) / 2}]
  set ny [expr {($y0 + $y1) / 2}]
  $inst setLocation [expr {$nx - [[$inst getMaster] getWidth] / 2}] [expr {$ny - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach dummy $dummies {
    $dummy setLocation [expr {$nx - [[$dummy getMaster] getWidth] / 2}] [expr {$ny - [[$dummy getMaster] getHeight] / 2}]
    $dummy setPlacementStatus PLACED
  }
  utl::info FLW 64 [format "%s moved to the centre of the box of its %d clock pins, with %d dummy loads: %.1f um from the box, furthest pin %.1f um before and %.1f um after" \
    [$inst getName] [llength $sinks] [llength $dummies] $distance $reach $centre_reach]
  incr moved
}
utl::info FLW 65 "$moved leaf drivers moved to their clock pins"
