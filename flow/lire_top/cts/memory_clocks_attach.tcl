# LEAVES OF THE REGISTER TREE
# Each clock buffer that drives flops, with the root its input comes from.
proc buffer_root {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        return [buffer_root [[$inst findITerm A] getNet]]
      }
      return $net
    }
  }
  return $net
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set root [buffer_root [[$inst findITerm A] getNet]]
  dict lappend leaves [$root getName] $inst
}

# MEMORY GROUPS
# The memory clock pins of one bank stand within about 60 um of each other.
# Pins of one root are sorted from west to east, and a group ends where the
# next pin lies more than 30 um further east than the group's last one.
set groups {}
foreach item $::memory_clocks {
  lassign $item name pin net
  lassign [[[$block findInst $name] findITerm $pin] getAvgXY] found x y
  dict lappend groups [$net getName] [list $x $y $name $pin]
}

# MEMORY CLOCKS
# Each group gets a leaf buffer of its own at the centre of its pins. The leaf
# is fed from the net one level above the register tree's leaf nearest to that
# centre, so that the memories see about the registers' insertion: a level of
# the tree, a wire and a buffer. Feeding them from a leaf net itself, over
# 90 to 146 um beside its flops, clocked them up to 560 ps late (run
# top-route-2).
set clock_buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set count 0
dict for {root_name pins} $groups {
  set pins [lsort -real -index 0 $pins]
  set members {}
  set previous_x ""
  set pin_groups {}
  foreach pin $pins {
    set x [lindex $pin 0]
    if {$previous_x ne "" && $x - $previous_x > 30000} {
      lappend pin_groups $members
      set members {}
    }
    lappend members $pin
    set previous_x $x
  }
  lappend pin_groups $members

  foreach members $pin_groups {
    set cx 0
    set cy 0
    foreach pin $members {
      incr cx [lindex $pin 0]
      incr cy [lindex $pin 1]
    }
    set cx [expr {$cx / [llength $members]}]
    set cy [expr {$cy / [llength $members]}]
    set best ""
    foreach buffer [dict get $leaves $root_name] {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $cx) + abs($by - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    set parent [[$best findITerm A] getNet]
    set driver [odb::dbInst_create $block $clock_buffer_master memory_clock_$count]
    $driver setLocation $cx $cy
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $parent
    set clock_net [odb::dbNet_create $block memory_clock_${count}_net]
    $clock_net setSigType CLOCK
    [$driver findITerm Y] connect $clock_net
    foreach pin $members {
      lassign $pin x y name pin_name
      [[$block findInst $name] findITerm $pin_name] connect $clock_net
    }
    utl::info FLW 41 [format "memory_clock_%d drives %d memory clock pins around (%.1f, %.1f), fed from %s, the input of %s %.1f um away" \
      $count [llength $members] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] [$parent getName] [$best getName] \
      [expr {$best_distance / 1000.0}]]
    incr count
  }
}
