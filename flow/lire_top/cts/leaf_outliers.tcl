# FAR REGISTERS TO A NEARER LEAF
# The leaf split (flow/lire_top/cts/leaf_split.tcl) cuts no leaf of fewer than
# twice clock_leaf_split_min_group registers, and its legaliser can move a
# leaf buffer away from its box where a memory or a crowd stands at the
# centre. On the tree of the trial top-trial-18, clknet_leaf_3 of
# g_bank[0].u_bank's out_clk kept three registers, two at x = 176.5 um and
# one at 222.9 um, and its BUFx8 stood 41.2 um from the furthest: the pattern
# of the one clock-pin slew miss in sign-off of top-route-15 (67.8 ps at TT,
# g_bank[0].u_bank/out_data[187], a register 47 um from the two others of its
# part).
#
# A register clock pin further than clock_leaf_reach from its leaf buffer
# moves to the leaf of the same tree and depth (the same clock net above the
# buffers, and the same number of buffers from it) whose buffer is nearest to
# it, when that buffer is within clock_leaf_reach and drives fewer than
# clock_leaf_outlier_fanout pins. The register keeps its number of buffers
# from the root and takes no new cell, so its latency stays that of its
# depth. A leaf keeps at least one register. Each leaf that lost or gained a
# register then has its buffer at the centre of its pins' box again
# (split_place and split_group_centre, from the split step), and the stage's
# detailed placement legalises it.

proc outlier_register_pin {iterm} {
  return [regexp {^(S?DFF|SDF)} [[[$iterm getInst] getMaster] getName]]
}

# The clock net above a chain of buffers, and the number of buffers between
# it and the given buffer, this one included
proc outlier_tree_key {inst} {
  set depth 0
  while {[regexp {^BUF} [[$inst getMaster] getName]]} {
    incr depth
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "[$net getName] $depth"
    }
    set inst $driver
    if {$depth > 64} {
      return ""
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return "[[$iterm getNet] getName] $depth"
    }
  }
  return ""
}

proc outlier_distance {inst iterm} {
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) \
    + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]
}

set dbu [$block getDbUnitsPerMicron]
set outlier_reach [expr {round($clock_leaf_reach * $dbu)}]
# Leaves: clock nets driven by a buffer whose loads are register and
# clock-gate clock pins and the tree builder's dummy loads
set leaves [dict create]
set leaf_driver [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set net [$output getNet]
  lassign [split_sinks_only $net] sinks dummies
  if {[llength $sinks] == 0} {
    continue
  }
  set key [outlier_tree_key $inst]
  if {$key eq ""} {
    continue
  }
  dict lappend leaves $key $net
  dict set leaf_driver [$net getName] $inst
}

set moved 0
set touched [dict create]
dict for {key nets} $leaves {
  if {[llength $nets] < 2} {
    continue
  }
  foreach net $nets {
    set inst [dict get $leaf_driver [$net getName]]
    lassign [split_sinks_only $net] sinks dummies
    foreach iterm $sinks {
      if {[llength [lindex [split_sinks_only $net] 0]] <= 1} {
        break
      }
      if {![outlier_register_pin $iterm]} {
        continue
      }
      set distance [outlier_distance $inst $iterm]
      if {$distance <= $outlier_reach} {
        continue
      }
      set best ""
      set best_distance $outlier_reach
      foreach other $nets {
        if {$other eq $net} {
          continue
        }
        set other_inst [dict get $leaf_driver [$other getName]]
        set other_distance [outlier_distance $other_inst $iterm]
        if {$other_distance <= $best_distance
            && [llength [lindex [split_sinks_only $other] 0]] < $clock_leaf_outlier_fanout} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq ""} {
        utl::info FLW 246 [format "%s: %.1f um from %s, no leaf of its depth within reach" \
          [[$iterm getInst] getName] [expr {$distance / double($dbu)}] [$inst getName]]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      dict set touched [$net getName] $net
      dict set touched [$best getName] $best
      utl::info FLW 247 [format "%s: %.1f um from %s, moved to %s at %.1f um" \
        [[$iterm getInst] getName] [expr {$distance / double($dbu)}] [$inst getName] \
        [[dict get $leaf_driver [$best getName]] getName] [expr {$best_distance / double($dbu)}]]
      incr moved
    }
  }
}
# Buffers of the leaves that changed go to the centre of their pins' box,
# with their dummy loads.
dict for {name net} $touched {
  set inst [dict get $leaf_driver $name]
  lassign [split_sinks_only $net] sinks dummies
  lassign [split_group_centre $sinks] x y
  set box [$inst getBBox]
  set dx [expr {$x - ([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {$y - ([$box yMin] + [$box yMax]) / 2}]
  split_place $inst $x $y
  foreach dummy $dummies {
    lassign [$dummy getLocation] dummy_x dummy_y
    $dummy setLocation [expr {$dummy_x + $dx - ($dummy_x + $dx) % 4}] [expr {$dummy_y + $dy - ($dummy_y + $dy) % 4}]
    $dummy setPlacementStatus PLACED
  }
}
utl::info FLW 248 "$moved far register clock pins moved to a nearer leaf of their depth, [dict size $touched] leaf buffers placed again"
