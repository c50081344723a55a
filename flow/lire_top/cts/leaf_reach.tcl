# LEAF REACH ON LEGAL POSITIONS
# The leaf steps before this one place their buffers at the centre of their
# registers' box, and the legaliser then moves a buffer that lands on a
# memory or in a crowd. On the tree of top-route-18, legalisation moved the
# buffer of g_bank[0].u_bank/out_data[187] 9.7 um south, out of the memory
# row, so that the register stood 31.2 um from it, the pattern of the
# clock-pin slew miss of top-route-15 (67.8 ps at TT against 60); and a delay
# buffer of the trunk balance, made after the leaf steps, drove three
# counter clock gates 75.3 um away.
#
# This step legalises the tree first, then takes each clock pin of a
# register, clock gate or latch that stands further than clock_leaf_reach
# from the buffer that drives it:
#   - to the leaf of the same tree and depth (leaf_outliers.tcl) whose
#     legal buffer is within reach and drives fewer than
#     clock_leaf_outlier_fanout pins, if there is one; no buffer moves;
#   - else to a copy of its own buffer, of the same cell and on the same
#     input net, placed at the pin, so that it keeps its number of buffers
#     from the root. Far pins of one buffer within reach of an earlier copy
#     share it.
# A buffer whose every pin is beyond reach moves to the centre of their box
# instead.
# The stage's detailed placement after the steps legalises the copies.

detailed_placement

set dbu [$block getDbUnitsPerMicron]
set reach_limit [expr {round($clock_leaf_reach * $dbu)}]

# Clock nets driven by a buffer that drive clock pins of sequential cells
# and clock gates only, keyed by tree and depth
set reach_leaves [dict create]
set reach_driver [dict create]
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
  dict lappend reach_leaves $key $net
  dict set reach_driver [$net getName] $inst
}

set reach_moved 0
set reach_copies 0
set reach_far 0
set reach_centred 0
dict for {key nets} $reach_leaves {
  foreach net $nets {
    set inst [dict get $reach_driver [$net getName]]
    lassign [split_sinks_only $net] sinks dummies
    set far 0
    foreach iterm $sinks {
      if {[outlier_distance $inst $iterm] > $reach_limit} {
        incr far
      }
    }
    if {$far > 0 && $far == [llength $sinks]} {
      lassign [split_group_centre $sinks] x y
      split_place $inst $x $y
      utl::info FLW 255 [format "%s: all %d clock pins beyond reach, moved to their centre" [$inst getName] $far]
      incr reach_far $far
      incr reach_centred
      continue
    }
    set copies {}
    foreach iterm $sinks {
      set distance [outlier_distance $inst $iterm]
      if {$distance <= $reach_limit} {
        continue
      }
      incr reach_far
      set best ""
      set best_distance $reach_limit
      if {$key ne ""} {
        foreach other $nets {
          if {$other eq $net} {
            continue
          }
          set other_inst [dict get $reach_driver [$other getName]]
          set other_distance [outlier_distance $other_inst $iterm]
          if {$other_distance <= $best_distance
              && [llength [lindex [split_sinks_only $other] 0]] < $clock_leaf_outlier_fanout} {
            set best $other
            set best_distance $other_distance
          }
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        utl::info FLW 252 [format "%s/%s: %.1f um from %s, moved to %s at %.1f um" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$distance / double($dbu)}] \
          [$inst getName] [[dict get $reach_driver [$best getName]] getName] \
          [expr {$best_distance / double($dbu)}]]
        incr reach_moved
        continue
      }
      # A copy of this buffer made for an earlier far pin, if within reach
      set copy ""
      foreach earlier $copies {
        if {[outlier_distance $earlier $iterm] <= $reach_limit} {
          set copy $earlier
          break
        }
      }
      if {$copy eq ""} {
        set name clock_reach_$reach_copies
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        lassign [split_centre $iterm] x y
        split_place $copy $x $y
        lappend copies $copy
        incr reach_copies
      }
      $iterm disconnect
      $iterm connect [[$copy findITerm Y] getNet]
      utl::info FLW 253 [format "%s/%s: %.1f um from %s, moved to its copy %s" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$distance / double($dbu)}] \
        [$inst getName] [$copy getName]]
    }
  }
}
utl::info FLW 254 "$reach_far clock pins beyond $clock_leaf_reach um of their legal buffer: $reach_centred buffers moved to their pins, $reach_moved pins to a leaf of their depth, the rest to $reach_copies buffer copies"
