set corners {slow fast}
set ::clock_tree_built 1
set input $::env(BUILD_DIR)/post_cts.odb
set stage global_route
source flow/load.tcl
set block [ord::get_db_block]
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# STEP LOG
# Each repair step logs its run time and the worst setup and hold slack that
# the timer holds after it, with the three worst setup endpoints, so that a
# slack lost between steps can be placed. It reads timing only, and changes
# nothing that a later step sees.
set route_clock [clock seconds]
proc route_step {name} {
  set paths [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  set worst [lmap path $paths {
    format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  utl::info FLW 251 [format "step %s after %d s: setup %s; hold %.1f ps" $name \
    [expr {[clock seconds] - $::route_clock}] [join $worst ", "] $hold]
}

# FORWARDED CLOCK OUTPUTS
# With two corners loaded, the forwarded clock's latency mixes them, so the
# transmit outputs read slow data against a fast strobe. Repair leaves them
# out, since the forwarded clock leaves from the transmit flops' own leaf and
# sign-off times them one corner at a time.
set_false_path -to [get_ports $forwarded_outputs]

# GLOBAL ROUTE
# A route that leaves overflow stops here.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_iterations -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
route_step global_route

# TIMING REPAIR
global_route -start_incremental
set margins {}
if {[info exists route_slew_margin]} {
  lappend margins -slew_margin $route_slew_margin -cap_margin $route_cap_margin
}
repair_design {*}$margins
route_step slew_repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
route_step setup_repair
unset_case_analysis [get_ports scan_en]
# Memory inputs: a level that names route_memory_hold_uncertainty repairs
# hold at its memories' clocked pins against that uncertainty in place of
# the clock's own, here only. Sign-off's checks and the reports below keep
# the constraints' uncertainty.
set memory_hold_pins {}
if {[info exists route_memory_hold_uncertainty]} {
  set boxes [expr {[info exists black_boxes] ? $black_boxes : {}}]
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $boxes [$master getName]] < 0} {
      dict set masters [$master getName] 1
    }
  }
  foreach master [dict keys $masters] {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[llength [get_property $pin clocks]] > 0 && [get_property $pin is_clock]} {
          lappend memory_hold_pins $pin
        }
      }
    }
  }
  if {[llength $memory_hold_pins] == 0} {
    utl::error FLW 172 "route_memory_hold_uncertainty is set but no memory clock pin was found"
  }
  # An uncertainty on a pin replaces the clock's for both checks, so setup
  # gets the constraints' own value again, and the setup slack into each
  # memory must stay as it was.
  set memory_cells [dict create]
  foreach pin $memory_hold_pins {
    set cell [get_cells -of_objects $pin]
    dict set memory_cells [get_full_name $cell] $cell
  }
  proc memory_setup {cells} {
    lmap {name cell} $cells {get_property [lindex [find_timing_paths -path_delay max \
      -to [get_pins -of_objects $cell -filter "direction == input"]] 0] slack}
  }
  set setup_before [memory_setup $memory_cells]
  set_clock_uncertainty -hold $route_memory_hold_uncertainty $memory_hold_pins
  set_clock_uncertainty -setup $route_memory_setup_uncertainty $memory_hold_pins
  foreach cell [dict keys $memory_cells] before $setup_before now [memory_setup $memory_cells] {
    if {abs($now - $before) > 0.01} {
      utl::error FLW 174 "memory pin uncertainty moved setup into $cell from $before to $now ps: route_memory_setup_uncertainty differs from the constraints'"
    }
  }
  utl::info FLW 173 "hold repaired against $route_memory_hold_uncertainty ps of uncertainty at [llength $memory_hold_pins] clock pins of [dict size $memory_cells] memories"
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_case_analysis 0 [get_ports scan_en]
route_step hold_repair
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
route_step legalised

# SLEW AFTER HOLD
# The repair above fixes slew before the hold buffers go in and before
# legalisation moves them and the repeaters, so a net that either lengthens
# keeps its slew. A level that sets route_slew_after_hold repairs slew and
# capacitance once more on the legal placement's global route, then hold
# again against the same margins, and legalises what both added.
if {[info exists route_slew_after_hold] && $route_slew_after_hold} {
  estimate_parasitics -global_routing
  set slew_before [sta::max_slew_violation_count]
  set cap_before [sta::max_capacitance_violation_count]
  global_route -start_incremental
  repair_design {*}$margins
  route_step slew_after_hold
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set_case_analysis 0 [get_ports scan_en]
  route_step hold_after_slew
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  route_step legalised_after_slew
  utl::info FLW 211 "slew after hold: [set slew_before] slew and [set cap_before] capacitance violations before, [sta::max_slew_violation_count] and [sta::max_capacitance_violation_count] after"
}

# SETUP AFTER HOLD
# A level that sets route_setup_after_hold repairs setup once more on the
# legal placement's global route, after every hold and slew repair, then
# hold again with setup kept above its margin, and legalises what both
# added. The repairs before it run on a placement that the legalisation
# after them changes.
if {[info exists route_setup_after_hold] && $route_setup_after_hold} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  route_step setup_after_hold
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set_case_analysis 0 [get_ports scan_en]
  route_step hold_after_setup
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  route_step legalised_after_setup
}
if {[llength $memory_hold_pins] > 0} {
  unset_clock_uncertainty -hold $memory_hold_pins
  unset_clock_uncertainty -setup $memory_hold_pins
}
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
    > $build/grt_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
    > $build/grt_hold_$corner.rpt
}

# FILL
# Fill and decap go in ahead of detailed routing, so that the router sees
# them and no decap lands next to a finished wire.
filler_placement $fill_cells
global_connect
check_placement -verbose
# The placed and globally routed database, with its guides, from which the
# route stage's detailed routing starts (flow/detail_route.tcl), and which a
# build keeps when a session ends during detailed routing.
write_db $build/route_placed.odb
