# DETAILED ROUTE OF AN ECO
# The router can stop on a pin that it finds no access point for (DRT-1231),
# on a cell next to the ECO's new or moved cells whose own nets the ECO left
# routed (partition of port-route-6: u_insert_buffer/g_slot[3].word[163] D).
# The nets on each such cell then lose their wires too, and the router runs
# again, up to eco_route_attempts times. Any other stop, or a stop that names
# no pin, stops the stage.
proc eco_detailed_route {tag} {
  set block [ord::get_db_block]
  set attempts [expr {[info exists ::eco_route_attempts] ? $::eco_route_attempts : 4}]
  set_thread_count $::route_threads
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter $::route_end_iterations \
      -output_drc $::build/${tag}_route_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      utl::info FLW 76 "$tag: detailed route done in attempt $attempt"
      return
    }
    set pins {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      lappend pins $pin
    }
    if {[llength $pins] == 0} {
      utl::error FLW 74 "$tag: detailed route stopped ($message) without naming a pin"
    }
    set destroyed 0
    foreach pin $pins {
      # The router prints the name as the database holds it, brackets escaped.
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 77 "$tag: no cell for pin $pin named by the router"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
    }
    utl::warn FLW 75 "$tag: attempt $attempt stopped ($message) at [join $pins {, }]; $destroyed nets on those cells lose their wires and are routed again"
  }
  utl::error FLW 78 "$tag: detailed route still stopped after $attempts attempts"
}

# FILL AROUND AN ECO
# Refilling the whole level put decap cells next to finished wires, whose M1
# then left a flop's D pin with no access point (DRT-1231 at
# u_insert_buffer/g_slot[3].word[163] in every ECO route of port-route-6).
# The fill of the routed database is kept instead, except where a new or
# changed cell now stands, and those gaps get plain filler cells alone.
proc eco_save_fill {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
      lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    }
  }
  return $fill
}

proc eco_restore_fill {fill changed {vacated {}}} {
  set block [ord::get_db_block]
  set spans [dict create]
  set affected [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set affected [$box yMin] 1
  }
  foreach y $vacated {
    dict set affected $y 1
  }

  # KEPT FILL
  set kept 0
  set dropped 0
  foreach item $fill {
    lassign $item name master x y orient status
    set right [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $spans $y]} {
      foreach span [dict get $spans $y] {
        lassign $span left end
        if {$x < $end && $right > $left} {
          set clear 0
          break
        }
      }
    }
    if {!$clear || [$block findInst $name] ne "NULL"} {
      incr dropped
      dict set affected $y 1
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr kept
  }

  # GAPS
  # The placer's own filler step counts fill cells as free space, so the
  # gaps in the rows concerned are filled here, left to right, with the
  # flavour of the cell on their left.
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[dict exists $affected [$box yMin]]} {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] \
        [$box yMax]]
    }
  }
  set used [dict create]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box xMax] [[$inst getMaster] getName]]
    if {[$box yMax] - [$box yMin] <= $row_height} {
      if {[dict exists $rows [$box yMin]]} {
        dict lappend used [$box yMin] $entry
      }
      continue
    }
    dict for {y row_spans} $rows {
      if {[$box yMin] < [lindex $row_spans 0 4] && [$box yMax] > $y} {
        dict lappend used $y $entry
      }
    }
  }
  set added 0
  dict for {y row_spans} $rows {
    set occupied [expr {[dict exists $used $y] ? [lsort -integer -index 0 [dict get $used $y]] : {}}]
    foreach row_span $row_spans {
      lassign $row_span row_left row_right orient site
      set cursor $row_left
      set flavour L
      foreach cell [concat $occupied [list [list $row_right $row_right {}]]] {
        lassign $cell left right name
        if {$right <= $row_left || $left >= $row_right} {
          continue
        }
        while {$cursor + $site <= min($left, $row_right)} {
          set width [expr {min($left, $row_right) - $cursor >= 2 * $site ? 2 : 1}]
          set master [[ord::get_db] findMaster [expr {$width == 2 ? "FILLER" : "FILLERxp5"}]_ASAP7_75t_$flavour]
          set inst [odb::dbInst_create $block $master eco_fill_$added]
          $inst setOrient $orient
          $inst setLocation $cursor $y
          $inst setPlacementStatus PLACED
          set cursor [expr {$cursor + [$master getWidth]}]
          incr added
        }
        if {$right > $cursor} {
          set cursor $right
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
          set flavour $vt
        }
      }
    }
  }
  utl::info FLW 79 "fill kept at $kept places, $dropped taken by new or changed cells, $added filler cells in the gaps of [dict size $rows] rows"
}
