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

# MEMORY CLOCKS
# The register tree has few leaves in the memory row, whose registers sit
# behind clock gates, so each memory clock pin gets a buffer of its own at
# the pin, fed from the nearest free leaf of its root. The memory is then
# clocked a wire and a buffer after the registers around it.
set clock_buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set count 0
foreach item $::memory_clocks {
  lassign $item name pin net
  set memory [$block findInst $name]
  lassign [[$memory findITerm $pin] getAvgXY] found x y
  set best ""
  foreach buffer [dict get $leaves [$net getName]] {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set driver [odb::dbInst_create $block $clock_buffer_master memory_clock_$count]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect [[$best findITerm Y] getNet]
  set clock_net [odb::dbNet_create $block memory_clock_${count}_net]
  $clock_net setSigType CLOCK
  [$driver findITerm Y] connect $clock_net
  [$memory findITerm $pin] connect $clock_net
  utl::info FLW 41 [format "%s/%s on memory_clock_%d, fed from %s %.1f um away" $name $pin $count \
    [$best getName] [expr {$best_distance / 1000.0}]]
  incr count
}
