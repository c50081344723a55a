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
  [$memory findITerm $pin] connect [[$best findITerm Y] getNet]
  utl::info FLW 41 [format "%s/%s on %s, %.1f um away" $name $pin [$best getName] [expr {$best_distance / 1000.0}]]
}
