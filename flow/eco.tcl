# ECO ON THE ROUTED DATABASE
# Slew, capacitance and setup misses left after detailed routing are mended
# on the routed database with the flow's own extraction (flow/eco_extract.tcl):
# repair_design and repair_timing size and buffer, threshold-voltage swaps
# follow, and only the nets of new, resized or moved cells are routed again.
# The session loads the slow corner alone, where sign-off times the forwarded
# transmit outputs too. The flow's extraction read 15 ps more slack than
# sign-off on the partition (run port-route-2): hence eco_setup_margin.
set corners {slow}
set ::clock_tree_built 1
set input $::env(BUILD_DIR)/route.odb
set stage eco
source flow/load.tcl
set block [ord::get_db_block]
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# The SPEF comes from flow/eco_extract.tcl, since extraction in this session
# would drop the router's patches from the database that it writes.
read_spef $build/eco.spef

proc footprint {inst} {
  set master [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
  list $master {*}[$inst getLocation] [$inst getOrient]
}

# BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}
utl::info FLW 70 [format "before the ECO: worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
report_check_types -max_slew -max_capacitance -violators > $build/eco_electrical_before.rpt

# SIZING AND BUFFERING
# Only where the level's settings ask for it (eco_rebuffer), since the new
# cells need a detailed route on the routed database. The scan nets keep the
# trees of the earlier stages: lifting scan_en here rebuffered its leaves
# next to untouched flops, whose scan enables the router then could not
# reach (DRT-1231 on the partition of port-route-4).
if {$eco_rebuffer} {
  source flow/eco_route.tcl
  set fill [eco_save_fill]
  remove_fillers
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
}

# THRESHOLD-VOLTAGE SWAPS
# A cell of the R or L flavour on a missing path becomes its L or SL twin,
# whose layout is the same but for the implant.
proc faster_twin {name} {
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slow $name]} {
      return [string range $name 0 end-[string length $slow]]$fast
    }
  }
  return ""
}

set swaps {}
for {set round 0} {$round < $eco_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count $eco_paths \
    -endpoint_path_count 1 -slack_max $eco_setup_margin -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  # The cells are gathered from every path first, since a swap invalidates
  # the paths found.
  set chosen [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      set twin [faster_twin $cell]
      if {$twin ne "" && [get_lib_cells -quiet */$twin] ne ""} {
        dict set chosen [get_full_name $inst] [list $inst $cell $twin]
      }
    }
  }
  set changed 0
  dict for {name choice} $chosen {
    lassign $choice inst cell twin
    replace_cell $inst $twin
    lappend swaps [list $name $cell $twin]
    incr changed
  }
  utl::info FLW 71 [format "round %d: %d paths under %.1f ps, %d cells swapped, worst slack %.1f ps" \
    $round [llength $paths] $eco_setup_margin $changed [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {$changed == 0} {
    break
  }
}
set file [open $build/eco_swaps.txt w]
foreach swap $swaps {
  puts $file [join $swap " "]
}
close $file

if {$eco_rebuffer} {
  # LEGALISATION
  # Cells that the ECO left alone stay where they are.
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  # NETS TO ROUTE AGAIN
  # Every net on a new, resized or moved cell loses its wires, so that the
  # router connects its pins afresh.
  set touched [dict create]
  set new_cells 0
  set moved_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr new_cells
    } elseif {[dict get $before $name] ne [footprint $inst]} {
      incr moved_cells
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 73 "ECO: $new_cells new cells, $moved_cells resized or moved, [dict size $touched] nets routed again ($destroyed had wires)"
  global_route -end_incremental
  estimate_parasitics -global_routing
  utl::info FLW 72 [format "after the ECO, at global route: worst setup slack %.1f ps, %d swaps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [llength $swaps]]
  report_check_types -max_slew -max_capacitance -violators > $build/eco_electrical_after.rpt

  # FILL AND DETAILED ROUTE
  set changed {}
  set vacated {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
    } elseif {[dict get $before $name] ne [footprint $inst]} {
      lappend changed $inst
      lappend vacated [lindex [dict get $before $name] 2]
    }
  }
  eco_restore_fill $fill $changed $vacated
  global_connect
  check_placement -verbose
  eco_detailed_route eco
} else {
  utl::info FLW 72 [format "after the ECO: worst setup slack %.1f ps, %d swaps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [llength $swaps]]
}
# The shift-mode hold ECO (flow/eco_hold.tcl) takes the database from here.
write_db $build/eco_setup.odb
