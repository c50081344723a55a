# SHIFT-MODE HOLD AT DATA PINS BEHIND INPUT PORTS, BY FLAVOUR SWAPS
# Runs after the shift hold ECO (flow/eco_hold.tcl), which mends scan inputs
# only, and the clock balance (flow/eco_clock.tcl). In shift the fabric
# inputs are timed from the register nearest the mean scan_clk arrival, while
# the fabric pipe's first registers take scan_clk later than that mean, so
# their data pins read less hold there than in the functional mode: the
# sign-off of top-route-15 read -1.4 ps at TT and -3.9 ps at FF at
# u_fabric_pipe/stage[367] D behind fab_in[367], through the input's hold
# buffer (BUFx2 R), its port buffer (BUFx2 L) and one repair buffer (BUFx3 L).
#
# This session reads the shift constraints and the extraction of the setup
# ECO's database at the slow, typical and fast corners, with scan_en left
# free as in flow/eco_hold.tcl. For each data pin (not a scan input) whose
# shift hold lies under eco_hold_margin at some corner and whose worst path
# starts at an input port, the buffers and inverters of that path that drive
# this path alone go one flavour slower at a time (SLVT to LVT to RVT), from
# the port on. A swap stays only if the pin gains, no other endpoint's worst
# shift hold at any corner falls under the margin below where it was, and no
# further pin goes over its slew limit. Each swap is
# written to eco_shift_inputs_swaps.txt, where flow/eco_func.tcl reads it and
# checks the functional setup through the cell at every corner; a swap that
# costs the functional mode its margin is undone there.
set corners {slow typical fast}
set ::clock_tree_built 1
set input $::env(BUILD_DIR)/eco.odb
set ::env(SDC) [file rootname $::env(SDC)].shift.sdc
set stage eco
source flow/load.tcl
if {$eco_hold_route || $eco_rebuffer} {
  utl::error FLW 220 "flow/eco_shift_inputs.tcl reads the setup ECO's extraction, which holds only while the earlier ECO steps route nothing"
}
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/eco_hold.spef
}
unset_case_analysis [get_ports scan_en]
shift_references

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
proc min_slack_by_corner {} {
  set slacks {}
  foreach corner $::corners {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
    lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
  }
  return $slacks
}
proc slower_flavour {cell} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $cell]} {
      set twin [string range $cell 0 end-[string length $from]]$to
      return [expr {[get_lib_cells -quiet */$twin] ne "" ? $twin : ""}]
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
# Pins over their slew limit in the whole design, at any corner
proc slew_over {} {
  return [sta::max_slew_violation_count]
}

# MISSES
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin] {
  set name [get_full_name [get_property $path endpoint]]
  if {[string match */SI $name] || [get_property [get_property $path endpoint] is_port]} {
    continue
  }
  if {[get_property [get_property $path startpoint] is_port]} {
    lappend misses $name
  }
}
utl::info FLW 221 "shift hold: [llength $misses] data pins behind input ports under $eco_hold_margin ps at some corner"

set file [open $build/eco_shift_inputs_swaps.txt w]
foreach name $misses {
  set pin [get_pins $name]
  set before [endpoint_slack $pin]
  # The corner that reads this pin worst gives the path
  set worst_path {}
  set worst 1e9
  foreach corner $corners {
    set paths [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < $worst} {
      set worst [get_property [lindex $paths 0] slack]
      set worst_path [lindex $paths 0]
    }
  }
  set candidates {}
  foreach point [get_property $worst_path points] {
    set out [get_property $point pin]
    if {[get_property $out direction] ne "output" || [get_property $out is_port]} {
      continue
    }
    set inst [get_cells -of_objects $out]
    if {[single_input $inst] && [sole_load [get_nets -of_objects $out]] ne ""} {
      lappend candidates $inst
    }
  }
  foreach inst $candidates {
    set slack [endpoint_slack $pin]
    if {$slack >= $eco_hold_margin} {
      break
    }
    while {1} {
      set cell [get_property $inst ref_name]
      set twin [slower_flavour $cell]
      if {$twin eq ""} {
        break
      }
      set others [min_slack_by_corner]
      set slew_before [slew_over]
      replace_cell $inst $twin
      set gained [endpoint_slack $pin]
      set kept [expr {$gained > $slack && [slew_over] <= $slew_before}]
      foreach was $others now [min_slack_by_corner] {
        if {$now < $was && $now < $eco_hold_margin && $now < $gained} {
          set kept 0
        }
      }
      if {!$kept} {
        replace_cell $inst $cell
        break
      }
      puts $file [format "%s %s %s %s %.1f %.1f" [get_full_name $inst] $cell $twin $name $slack $gained]
      utl::info FLW 222 [format "%s: %s -> %s, shift hold at %s %.1f -> %.1f ps" \
        [get_full_name $inst] $cell $twin $name $slack $gained]
      set slack $gained
      if {$slack >= $eco_hold_margin} {
        break
      }
    }
  }
  set after [endpoint_slack $pin]
  utl::info FLW 223 [format "%s: shift hold %.1f -> %.1f ps by swaps" $name $before $after]
  if {$after < $eco_hold_margin} {
    utl::warn FLW 224 [format "%s still under the margin after its swaps (%.1f ps)" $name $after]
  }
}
close $file
set worst_by_corner {}
foreach corner $corners slack [min_slack_by_corner] {
  lappend worst_by_corner [format "%s %.1f ps" $corner $slack]
}
utl::info FLW 225 "shift hold after the data pin swaps, worst: [join $worst_by_corner {, }]"
write_db $build/eco_shift_inputs.odb
file rename -force $build/eco_shift_inputs.odb $build/eco.odb
