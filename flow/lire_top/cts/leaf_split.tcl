# LONG LEAVES SPLIT
# In sign-off of run top-route-11, 52 clock pins were over the clock slew
# limit at TT (138.2 ps against 60 ps), all of them cfg_clk register pins on
# five leaves whose registers stand in columns beside the north pins: three
# level-4 leaves (clknet_4_9__leaf_cfg_clock: 9 registers in a box of 8.5 x
# 160 um, clknet_4_12: 8 in 11.7 x 179 um, clknet_4_3: 11 in 5.6 x 71 um)
# and two nets of a repair buffer on the tree (12 registers in 47.5 x 46.8
# um, 9 in 53 x 44 um). Their drivers already stand at the centre of their
# registers' box (flow/lire_top/cts/leaf_recentre.tcl), so the far registers
# hang at the end of 80 um or more of M2 and M3.
#
# Each tree buffer that drives only register and clock-gate clock pins (and
# the tree builder's dummy loads), whose pins span more than
# clock_leaf_split_span as half perimeter, gets its registers split in two
# along the box's longer side, again and again until each group spans no more
# than that. The cut falls in the widest gap between neighbouring registers
# along that side that leaves each part its least number of registers, the
# one nearest the median where gaps tie. The first group stays on the buffer,
# which moves to the centre of its group's box with its dummy loads; each
# other group gets a copy of the buffer at the centre of its box, driven from
# the buffer's own input net. Every register keeps the depth of its tree, and
# the long wire moves to the net above, which reaches only buffers and keeps
# to the clock layers.
#
# In top-route-15 a cut at the median left g_bank[0]'s register out_data[187]
# in a part with two registers 47 um east of it, and its buffer at the mean
# of the three, about 31 um from it: 67.8 ps of clock slew at TT over 21.4 fF
# of wire behind a BUFx8, where no flavour of the buffer or its parent reached
# 60 ps. The worst pin of a leaf is its furthest one, so the buffer stands at
# the centre of the box, where the furthest pin is nearest, and the cut keeps
# a wide gap out of the parts.
#
# A part keeps at least clock_leaf_split_min_group registers, so a leaf of
# fewer than twice that is not cut. In top-route-12 the split made three
# core_clk leaves of two registers 71 um apart into leaves of one register
# each, which were the top's latest registers on the tree stage's estimate
# (693.0, 677.2 and 669.0 ps against a mean of 611.1 ps) and in flat timing
# after routing (707.3 ps at SS). With parts of three or more on the same
# placement (run tree-trial-13) the latest read 671.7 ps.
#
# A leaf whose registers are all spare flops is cut down to one register a
# part, since no data path starts or ends at them. In clean-signoff-2 a leaf of
# two spare flops 72 um apart read 70.1 ps of clock slew at TT, the top's only
# clock-pin miss, and the three-register rule left it whole.

proc split_sinks_only {net} {
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
      continue
    }
    if {![regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
      return {{} {}}
    }
    lappend sinks $iterm
  }
  return [list $sinks $dummies]
}

proc split_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half perimeter of the pins' box, in database units
proc split_span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [split_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_spares_only {sinks} {
  foreach iterm $sinks {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}

# Index of the cut in a list of coordinates sorted in ascending order: the
# widest gap with at least min_group on each side, the one nearest the median
# where gaps tie
proc split_cut {coords min_group} {
  set count [llength $coords]
  set half [expr {$count / 2}]
  set best -1
  set best_gap -1
  for {set cut $min_group} {$cut <= $count - $min_group} {incr cut} {
    set gap [expr {[lindex $coords $cut] - [lindex $coords [expr {$cut - 1}]]}]
    if {$gap > $best_gap || ($gap == $best_gap && abs($cut - $half) < abs($best - $half))} {
      set best $cut
      set best_gap $gap
    }
  }
  return $best
}

# Groups of at most limit database units each, by cuts at the widest gap
proc split_groups {sinks limit min_group} {
  if {[llength $sinks] < 2 * $min_group || [split_span $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $sinks {
    lassign [split_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -index $axis $keyed]
  set sorted [lmap item $ordered {lindex $item 2}]
  set cut [split_cut [lmap item $ordered {lindex $item $axis}] $min_group]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $min_group] \
    [split_groups [lrange $sorted $cut end] $limit $min_group]]
}

# Centre of the box of a group's clock pins
proc split_group_centre {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [split_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Places an instance with its centre at the point, on the manufacturing grid
proc split_place {inst x y} {
  set master [$inst getMaster]
  set x0 [expr {$x - [$master getWidth] / 2}]
  set y0 [expr {$y - [$master getHeight] / 2}]
  $inst setLocation [expr {$x0 - $x0 % 4}] [expr {$y0 - $y0 % 4}]
  $inst setPlacementStatus PLACED
}

set split_limit [expr {round($clock_leaf_split_span * [$block getDbUnitsPerMicron])}]
set split_nets 0
set split_copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^BUF} [$master getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [split_sinks_only $net] sinks dummies
  if {[llength $sinks] < 2} {
    continue
  }
  set span [split_span $sinks]
  if {$span <= $split_limit} {
    continue
  }
  set min_group [expr {[split_spares_only $sinks] ? 1 : $clock_leaf_split_min_group}]
  set groups [split_groups $sinks $split_limit $min_group]
  set parent [$input getNet]
  # The first group keeps the buffer, which moves with its dummy loads.
  lassign [split_group_centre [lindex $groups 0]] x y
  set box [$inst getBBox]
  set dx [expr {$x - ([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {$y - ([$box yMin] + [$box yMax]) / 2}]
  split_place $inst $x $y
  foreach dummy $dummies {
    lassign [$dummy getLocation] dummy_x dummy_y
    $dummy setLocation [expr {$dummy_x + $dx - ($dummy_x + $dx) % 4}] [expr {$dummy_y + $dy - ($dummy_y + $dy) % 4}]
    $dummy setPlacementStatus PLACED
  }
  foreach group [lrange $groups 1 end] {
    set name clock_split_$split_copies
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [split_group_centre $group] x y
    split_place $copy $x $y
    incr split_copies
  }
  # A leaf too small to cut has only had its buffer moved to the centre of
  # its registers above, and is not counted.
  if {[llength $groups] < 2} {
    continue
  }
  incr split_nets
  utl::info FLW 150 [format "%s: %d clock pins over %.1f um in %d groups" [$net getName] \
    [llength $sinks] [expr {$span / double([$block getDbUnitsPerMicron])}] [llength $groups]]
}
utl::info FLW 151 "$split_nets long leaves split with $split_copies buffer copies"
