# Pins spread evenly from start to end (um) along one edge, taking the given
# layers in turn, each on a track of its layer. A pin whose track lies under
# a supply strap of its layer moves to the next layer of the list, so that the
# router can leave it straight.
proc place_pin_row {names layers edge start end} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set along [expr {$edge in {south north}}]
  set depth 0.3
  set pitch [expr {($end - $start) / max([llength $names] - 1, 1)}]

  # Straps by layer, as intervals across the edge, in nm
  set straps {}
  foreach layer $layers {
    dict set straps $layer {}
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [dict exists $straps [$layer getName]]} {
          set span [expr {$along ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
          dict lappend straps [$layer getName] $span
        }
      }
    }
  }

  set index 0
  foreach name $names {
    set position [expr {round(($start + $index * $pitch) * 1000)}]
    for {set turn 0} {$turn < [llength $layers]} {incr turn} {
      set layer [$tech findLayer [lindex $layers [expr {($index + $turn) % [llength $layers]}]]]
      set grid [$block findTrackGrid $layer]
      set tracks [expr {$along ? [$grid getGridX] : [$grid getGridY]}]
      set first [lindex $tracks 0]
      set track_pitch [expr {[lindex $tracks 1] - $first}]
      set track [expr {$first + round(double($position - $first) / $track_pitch) * $track_pitch}]
      set clear [expr {[$layer getSpacing] + [$layer getWidth]}]
      set blocked 0
      foreach span [dict get $straps [$layer getName]] {
        if {$track > [lindex $span 0] - $clear && $track < [lindex $span 1] + $clear} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        break
      }
    }
    set width [expr {[$layer getWidth] / 1000.0}]
    switch $edge {
      south {set location [list [expr {$track / 1000.0}] [expr {[$die yMin] / 1000.0}]]}
      north {set location [list [expr {$track / 1000.0}] [expr {[$die yMax] / 1000.0}]]}
      west {set location [list [expr {[$die xMin] / 1000.0}] [expr {$track / 1000.0}]]}
      east {set location [list [expr {[$die xMax] / 1000.0}] [expr {$track / 1000.0}]]}
    }
    set size [expr {$along ? [list $width $depth] : [list $depth $width]}]
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Signal port names for patterns, each pattern's ports in bit order
proc port_names {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      set name [get_name $port]
      if {[[$block findBTerm $name] getSigType] ni {POWER GROUND}} {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
