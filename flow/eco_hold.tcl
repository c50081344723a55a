# SHIFT-MODE HOLD ECO ON THE ROUTED DATABASE
# The tree stage's shift hold repair (flow/shift_hold.tcl) works on the
# placement estimate. Routing then changed a chain's first path on the
# partition: scan_in[0] into u_rx_capture/capture_data[0] SI, whose shift
# clock passes the receive select and delay buffers, read -15.9 ps at SS and
# -3.8 ps at TT in sign-off (run port-route-6). This session reads the shift
# constraints and the extraction of the setup ECO's database, at the slow,
# typical and fast corners. For each scan input (SI) whose hold slack lies
# under eco_hold_margin it either puts delay buffers in front (eco_hold_route
# 1), or swaps threshold-voltage flavours on the path and on the shift
# clock's own stretch (eco_hold_route 0), which needs no new wires. The new
# buffers' nets carry no extracted wire, so their delay is read low and the
# repair errs towards more delay; shift setup has the whole scan period.
# A hold miss at any other endpoint is listed and left to sign-off, since
# delay there would cost the functional mode, which this session cannot time.
set corners {slow typical fast}
set ::clock_tree_built 1
set input $::env(BUILD_DIR)/eco_setup.odb
set ::env(SDC) [file rootname $::env(SDC)].shift.sdc
set stage eco
source flow/load.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/eco_hold.spef
}
# As in flow/shift_hold.tcl: with scan_en held at 1 the clock gates pass no
# edge in this timer, so the enable is left free.
unset_case_analysis [get_ports scan_en]
shift_references

proc hold_slack {pin} {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# The worst slack is read first: asking for it afterwards would free the
# paths that find_timing_paths returned.
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set misses [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $eco_hold_margin]
utl::info FLW 80 [format "shift hold before the ECO: %d endpoints under %.1f ps, worst %.1f ps" \
  [llength $misses] $eco_hold_margin $worst]
set file [open $build/eco_hold_before.txt w]
set repairs {}
foreach path $misses {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  puts $file [format "%8.1f %s" [get_property $path slack] $name]
  if {[string match */SI $name]} {
    lappend repairs $name
  } else {
    utl::warn FLW 81 [format "shift hold %.1f ps at %s is not a scan input and is left alone" \
      [get_property $path slack] $name]
  }
}
close $file

set new_cells {}
if {[llength $repairs] > 0 && !$eco_hold_route} {
  # THRESHOLD-VOLTAGE SWAPS
  # Without new routing, a scan input under the margin gets delay from the
  # flavour of the cells already there, which keep their footprint and pins.
  # Data side: each buffer or inverter on its worst path that drives this
  # path alone goes to the slowest flavour. Clock side: the buffers and
  # inverters between a port of eco_hold_clock_ports (a shift clock that the
  # functional mode leaves idle) and the first cell of more inputs go to the
  # fastest flavour, so that the capture comes earlier. Each swap is kept only
  # if it raises the scan input's slack at the corner that reads it worst,
  # and leaves the worst shift hold of every other endpoint at each corner
  # no lower than it was or above the margin.
  proc min_slack_by_corner {} {
    set slacks {}
    foreach corner $::corners {
      set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
      lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
    }
    return $slacks
  }
  proc endpoint_slack {pin} {
    set worst 1e9
    foreach corner $::corners {
      set paths [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths]} {
        set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
      }
    }
    return $worst
  }
  proc twin_of {cell flavour} {
    foreach from {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL} {
      if {[string match *$from $cell]} {
        set twin [string range $cell 0 end-[string length $from]]$flavour
        return [expr {$twin ne $cell && [get_lib_cells -quiet */$twin] ne "" ? $twin : ""}]
      }
    }
    return ""
  }
  proc single_input {inst} {
    return [expr {[llength [get_pins -quiet -of_objects $inst -filter "direction==input"]] == 1}]
  }
  proc sole_load {net} {
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
  }
  # The cells of each shift clock's own stretch
  set clock_side {}
  foreach port $eco_hold_clock_ports {
    set load [sole_load [get_nets $port]]
    while {$load ne ""} {
      set inst [get_cells -of_objects $load]
      if {![single_input $inst]} {
        break
      }
      lappend clock_side $inst
      set load [sole_load [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]]
    }
  }
  set file [open $build/eco_hold_swaps.txt w]
  foreach name $repairs {
    set pin [get_pins $name]
    set before [endpoint_slack $pin]
    set candidates {}
    set worst_path [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    foreach point [get_property [lindex $worst_path 0] points] {
      set out [get_property $point pin]
      if {[get_property $out direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $out]
      if {[single_input $inst] && [sole_load [get_nets -of_objects $out]] ne ""} {
        lappend candidates [list $inst _ASAP7_75t_R]
      }
    }
    foreach inst $clock_side {
      lappend candidates [list $inst _ASAP7_75t_SL]
    }
    foreach candidate $candidates {
      set slack [endpoint_slack $pin]
      if {$slack >= $eco_hold_margin} {
        break
      }
      lassign $candidate inst flavour
      set cell [get_property $inst ref_name]
      set twin [twin_of $cell $flavour]
      if {$twin eq ""} {
        continue
      }
      set others [min_slack_by_corner]
      replace_cell $inst $twin
      set gained [endpoint_slack $pin]
      set kept [expr {$gained > $slack}]
      foreach was $others now [min_slack_by_corner] {
        if {$now < $was && $now < $eco_hold_margin && $now < $gained} {
          set kept 0
        }
      }
      if {!$kept} {
        replace_cell $inst $cell
        continue
      }
      puts $file [format "%s %s %s %.1f -> %.1f ps" [get_full_name $inst] $cell $twin $slack $gained]
      utl::info FLW 86 [format "%s: %s -> %s, hold at %s %.1f -> %.1f ps" \
        [get_full_name $inst] $cell $twin $name $slack $gained]
    }
    set after [endpoint_slack $pin]
    utl::info FLW 87 [format "%s: hold %.1f -> %.1f ps by swaps" $name $before $after]
    if {$after < $eco_hold_margin} {
      utl::warn FLW 85 [format "%s still under the margin after its swaps (%.1f ps): this level's ECO routes nothing (eco_hold_route)" $name $after]
    }
  }
  close $file
  set worst_by_corner {}
  foreach corner $corners slack [min_slack_by_corner] {
    lappend worst_by_corner [format "%s %.1f ps" $corner $slack]
  }
  utl::info FLW 88 "shift hold after the swaps, worst: [join $worst_by_corner {, }]"
}
if {[llength $repairs] > 0 && $eco_hold_route} {
  source flow/eco_route.tcl
  set fill [eco_save_fill]
  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] 1
  }
  remove_fillers
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # DELAY BUFFERS
  # One buffer of the slowest flavour at a time, next to the flop, until the
  # scan input meets the margin at every corner.
  set index 0
  set file [open $build/eco_hold_buffers.txt w]
  foreach name $repairs {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set before [hold_slack $pin]
    set added 0
    while {[hold_slack $pin] < $eco_hold_margin && $added < $eco_hold_buffers} {
      insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      incr index
      incr added
    }
    set after [hold_slack $pin]
    puts $file [format "%s %d buffers %.1f -> %.1f ps" $name $added $before $after]
    utl::info FLW 82 [format "%s: %d buffers, hold %.1f -> %.1f ps before routing" $name $added $before $after]
    if {$after < $eco_hold_margin} {
      utl::warn FLW 83 [format "%s still under the margin after %d buffers" $name $added]
    }
  }
  close $file

  # LEGALISATION
  # Cells already placed stay where they are.
  foreach inst [$block getInsts] {
    if {![dict exists $before_cells [$inst getName]]} {
      lappend new_cells $inst
    }
  }
  set unchanged {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  # NETS TO ROUTE AGAIN
  # The new nets and the nets that lost a scan input to them.
  set touched [dict create]
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 84 "shift hold ECO: [llength $new_cells] buffers, [dict size $touched] nets routed again"
  global_route -end_incremental

  eco_restore_fill $fill $new_cells
  global_connect
  check_placement -verbose
  eco_detailed_route eco_hold
}
write_db $build/eco.odb
