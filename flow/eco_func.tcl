# FUNCTIONAL ECO ON THE ROUTED DATABASE: SLEW AND HOLD BY FLAVOUR SWAPS
# Runs after the shift-mode hold ECO (flow/eco_hold.tcl) and the clock
# balance (flow/eco_clock.tcl), on a level whose ECO routes nothing: a
# detailed route on the routed top routes every net again (top-route-10: track assignment of 316,024 vertical wires, against
# 310,917 in the route stage itself, for 1,522 touched nets), so this step
# changes no footprint, pin or wire, and only swaps cells between the
# threshold-voltage flavours of one layout.
#
# The functional constraints and the extraction of the setup ECO's database
# are read at the slow, typical and fast corners. The swaps leave every wire
# as it was, so that extraction still holds.
#
# SLEW. Each net whose load pins read over the slew limit at some corner gets
# its driver in the fastest flavour, kept only if hold at every corner stays
# as it was or above eco_func_hold_margin on the paths through the driver.
#
# HOLD. Each register or memory input whose functional hold slack lies under
# eco_func_hold_margin at some corner gets the combinational cells of its
# worst path, from the endpoint back, one flavour slower at a time, while
# the endpoint gains and the setup slack through the cell stays above
# eco_func_setup_margin at every corner. The sign-off of top-route-10 read
# -0.28 ps at FF at g_manager[3].u_manager/frame_release_at[8] D, which
# nothing after the route had repaired.
#
# Paths that end at an output port or on a generated clock are left out:
# with several corners loaded, a generated clock's latency mixes them.
set corners {slow typical fast}
set ::clock_tree_built 1
set input $::env(BUILD_DIR)/eco.odb
set stage eco
source flow/load.tcl
if {$eco_hold_route || $eco_rebuffer} {
  utl::error FLW 130 "flow/eco_func.tcl reads the setup ECO's extraction, which holds only while the earlier ECO steps route nothing"
}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/eco_hold.spef
}

# FLAVOURS
proc twin_of {cell flavour} {
  foreach from {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $cell]} {
      set twin [string range $cell 0 end-[string length $from]]$flavour
      return [expr {$twin ne $cell && [get_lib_cells -quiet */$twin] ne "" ? $twin : ""}]
    }
  }
  return ""
}
proc slower_flavour {cell} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $cell]} {
      return [twin_of $cell $to]
    }
  }
  return ""
}

# SLACKS
# One path comes back for each path group, so the worst is taken over them.
proc worst_slack {delay corner args} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc worst_over_corners {delay args} {
  set worst 1e9
  foreach corner $::corners {
    set worst [expr {min($worst, [worst_slack $delay $corner {*}$args])}]
  }
  return $worst
}
# The worst slack of a corner over the path ends that this step judges
proc judged_worst {delay corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200 -endpoint_path_count 1] {
    if {[judged_end $path]} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
proc hold_by_corner {} {
  return [lmap corner $::corners {judged_worst min $corner}]
}
proc outputs_of {inst} {
  return [get_pins -quiet -of_objects $inst -filter "direction==output"]
}
# A path end this step may judge: a register or memory pin on a clock of
# the constraints' own, not a port and not a generated clock.
proc judged_end {path} {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    return 0
  }
  set clock [get_property $path endpoint_clock]
  return [expr {$clock ne "" && ![get_property $clock is_generated]}]
}
# Setup through a cell, at every corner, or 1e9 if a path through it ends at
# a port or on a generated clock, where this session does not judge setup.
proc setup_through {inst} {
  set worst 1e9
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay max -corner $corner -through [outputs_of $inst] \
        -group_path_count 20 -endpoint_path_count 1] {
      if {![judged_end $path]} {
        return -1e9
      }
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
proc hold_through {inst} {
  return [worst_over_corners min -through [outputs_of $inst]]
}

# SHIFT-MODE SWAPS AT DATA PINS BEHIND INPUT PORTS
# flow/eco_shift_inputs.tcl made cells slower on such paths for shift hold,
# in a session that cannot time this mode. Each swapped cell keeps its new
# flavour only if the functional setup through it stays at or above
# eco_func_setup_margin at every corner; otherwise it goes back to the
# flavour that it had before that step.
if {[info exists ::env(ECO_SHIFT_INPUTS)] && $::env(ECO_SHIFT_INPUTS)} {
  set swaps_file $build/eco_shift_inputs_swaps.txt
  if {![file exists $swaps_file]} {
    utl::error FLW 226 "$swaps_file is missing: flow/eco_shift_inputs.tcl did not run"
  }
  set shift_swaps [dict create]
  set file [open $swaps_file]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 6} {
      utl::error FLW 227 "unparsed line in $swaps_file: $line"
    }
    lassign $line name from to endpoint
    if {![dict exists $shift_swaps $name]} {
      dict set shift_swaps $name [list $from $endpoint]
    }
  }
  close $file
  set shift_kept 0
  dict for {name entry} $shift_swaps {
    lassign $entry from endpoint
    set inst [get_cells $name]
    set setup [setup_through $inst]
    if {$setup < $eco_func_setup_margin} {
      set cell [get_property $inst ref_name]
      replace_cell $inst $from
      utl::warn FLW 228 [format "%s back from %s to %s: functional setup through it %.1f ps, under %.1f ps; shift hold at %s loses its swap" \
        $name $cell $from $setup $eco_func_setup_margin $endpoint]
    } else {
      utl::info FLW 229 [format "%s keeps [get_property $inst ref_name] for shift hold at %s: functional setup through it %.1f ps" \
        $name $endpoint $setup]
      incr shift_kept
    }
  }
  utl::info FLW 230 "shift hold swaps at data pins: $shift_kept of [dict size $shift_swaps] cells kept"
}

set file [open $build/eco_func_swaps.txt w]
set before_hold [hold_by_corner]
utl::info FLW 131 "functional hold before the swaps, worst at the ends this step judges: [join [lmap c $corners s $before_hold {format {%s %.1f ps} $c $s}] {, }]"

# SLEW
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
utl::info FLW 138 "slew: [llength [regexp -all -inline -line {\(VIOLATED\)} $report]] pins over the limit before the swaps"
set drivers [dict create]
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $report] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set slew_swaps 0
dict for {name -} $drivers {
  set inst [get_cells $name]
  set cell [get_property $inst ref_name]
  set twin [twin_of $cell _ASAP7_75t_SL]
  if {$twin eq ""} {
    continue
  }
  set hold [hold_through $inst]
  replace_cell $inst $twin
  set now [hold_through $inst]
  if {$now < $hold && $now < $eco_func_hold_margin} {
    replace_cell $inst $cell
    continue
  }
  puts $file [format "slew %s %s %s, hold through it %.1f -> %.1f ps" $name $cell $twin $hold $now]
  incr slew_swaps
}
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
utl::info FLW 132 "slew: [dict size $drivers] drivers of nets over the limit, $slew_swaps swapped to SLVT; [llength [regexp -all -inline -line {\(VIOLATED\)} $report]] pins over after the swaps"

# HOLD
set misses {}
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_func_hold_margin] {
    if {[judged_end $path]} {
      lappend misses [get_full_name [get_property $path endpoint]]
    }
  }
}
set misses [lsort -unique $misses]
utl::info FLW 133 "hold: [llength $misses] endpoints under $eco_func_hold_margin ps at some corner"
set hold_swaps 0
foreach name $misses {
  set pin [get_pins $name]
  set before [worst_over_corners min -to $pin]
  # The worst path at the corner that reads this endpoint worst
  set worst_corner [lindex $corners 0]
  set worst 1e9
  foreach corner $corners {
    set slack [worst_slack min $corner -to $pin]
    if {$slack < $worst} {
      set worst $slack
      set worst_corner $corner
    }
  }
  set path [lindex [find_timing_paths -path_delay min -corner $worst_corner -to $pin -group_path_count 1 \
    -endpoint_path_count 1] 0]
  set candidates {}
  foreach point [get_property $path points] {
    set out [get_property $point pin]
    if {[get_property $out direction] ne "output" || [get_property $out is_port]} {
      continue
    }
    set inst [get_cells -of_objects $out]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock] || [regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
      continue
    }
    set candidates [linsert $candidates 0 $inst]
  }
  foreach inst $candidates {
    set slack [worst_over_corners min -to $pin]
    if {$slack >= $eco_func_hold_margin} {
      break
    }
    while {1} {
      set cell [get_property $inst ref_name]
      set twin [slower_flavour $cell]
      if {$twin eq ""} {
        break
      }
      replace_cell $inst $twin
      set gained [worst_over_corners min -to $pin]
      set setup [setup_through $inst]
      if {$gained <= $slack || $setup < $eco_func_setup_margin} {
        replace_cell $inst $cell
        break
      }
      puts $file [format "hold %s %s %s, %s %.1f -> %.1f ps, setup through it %.1f ps" \
        [get_full_name $inst] $cell $twin $name $slack $gained $setup]
      incr hold_swaps
      set slack $gained
      if {$slack >= $eco_func_hold_margin} {
        break
      }
    }
  }
  set after [worst_over_corners min -to $pin]
  utl::info FLW 134 [format "%s: hold %.1f -> %.1f ps" $name $before $after]
  if {$after < $eco_func_hold_margin} {
    utl::warn FLW 135 [format "%s still under the margin after its swaps (%.1f ps)" $name $after]
  }
}

# SETUP BY THE LAUNCH CLOCK
# A setup miss that no data-path swap reaches, such as the core reset from
# the top's synchronizer to the partitions' core_reset_n pins (top-route-14:
# -5.4 ps at SS through buffers already in SLVT), gets the clock leaf driver
# of its launch register in SLVT. The swap stays only if the miss gains and
# setup into, and hold out of, that leaf's registers stay as they were or
# above their margins at every corner.
set setup_misses {}
foreach corner $corners {
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100 -endpoint_path_count 1 \
      -slack_max 0] {
    if {[judged_end $path]} {
      lappend setup_misses [get_full_name [get_property $path endpoint]]
    }
  }
}
set setup_misses [lsort -unique $setup_misses]
utl::info FLW 194 "setup: [llength $setup_misses] endpoints under 0 ps at some corner"
set skew_swaps 0
foreach name $setup_misses {
  set pin [get_pins $name]
  set before [worst_over_corners max -to $pin]
  if {$before >= 0} {
    continue
  }
  set worst_corner [lindex $corners 0]
  set worst 1e9
  foreach corner $corners {
    set slack [worst_slack max $corner -to $pin]
    if {$slack < $worst} {
      set worst $slack
      set worst_corner $corner
    }
  }
  set path [lindex [find_timing_paths -path_delay max -corner $worst_corner -to $pin -group_path_count 1 \
    -endpoint_path_count 1] 0]
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    utl::warn FLW 199 "$name: its worst path starts at a port, which this step leaves alone"
    continue
  }
  set clock_pin {}
  foreach candidate [get_pins -of_objects [get_cells -of_objects $start] -filter "direction==input"] {
    if {[get_property $candidate is_register_clock]} {
      set clock_pin $candidate
    }
  }
  set clock_net [get_nets -quiet -of_objects $clock_pin]
  set driver [get_pins -quiet -of_objects $clock_net -filter "direction==output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 199 "$name: no single clock leaf driver at its launch register [get_full_name $start]"
    continue
  }
  set leaf [get_cells -of_objects $driver]
  set cell [get_property $leaf ref_name]
  set twin [twin_of $cell _ASAP7_75t_SL]
  if {$twin eq ""} {
    utl::info FLW 199 "$name: launch clock leaf [get_full_name $leaf] is $cell, left as it is"
    continue
  }
  set sinks [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction==input"]]
  set setup_in [worst_over_corners max -to $sinks]
  set hold_out [worst_over_corners min -from $sinks]
  replace_cell $leaf $twin
  set gained [worst_over_corners max -to $pin]
  set setup_now [worst_over_corners max -to $sinks]
  set hold_now [worst_over_corners min -from $sinks]
  if {$gained <= $before || ($setup_now < $setup_in && $setup_now < $eco_func_setup_margin)
      || ($hold_now < $hold_out && $hold_now < $eco_func_hold_margin)} {
    replace_cell $leaf $cell
    utl::warn FLW 195 [format "%s: %s to %s not kept (setup %.1f -> %.1f ps, into the leaf %.1f -> %.1f ps, hold out of it %.1f -> %.1f ps)" \
      $name [get_full_name $leaf] $twin $before $gained $setup_in $setup_now $hold_out $hold_now]
    continue
  }
  puts $file [format "skew %s %s %s, %s setup %.1f -> %.1f ps, into the leaf %.1f -> %.1f ps, hold out of it %.1f -> %.1f ps" \
    [get_full_name $leaf] $cell $twin $name $before $gained $setup_in $setup_now $hold_out $hold_now]
  utl::info FLW 196 [format "%s: setup %.1f -> %.1f ps by %s in %s" $name $before $gained [get_full_name $leaf] $twin]
  incr skew_swaps
}
foreach name $setup_misses {
  set after [worst_over_corners max -to [get_pins $name]]
  if {$after < 0} {
    utl::warn FLW 197 [format "%s still misses setup after the launch clock swaps (%.1f ps)" $name $after]
  }
}
utl::info FLW 198 "setup: $skew_swaps launch clock leaves swapped"

close $file
set after_hold [hold_by_corner]
utl::info FLW 136 "functional hold after $hold_swaps swaps, worst at the ends this step judges: [join [lmap c $corners s $after_hold {format {%s %.1f ps} $c $s}] {, }]"
foreach corner $corners {
  utl::info FLW 137 [format "setup at %s after the swaps: %.1f ps at the ends this step judges" $corner \
    [judged_worst max $corner]]
}
write_db $build/eco_func.odb
file rename -force $build/eco_func.odb $build/eco.odb
