set input $::env(BUILD_DIR)/global_place.odb
set stage repair
source flow/load.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# SPARE CELLS
# Placed while the scripted cells are still fixed, so that the groups keep
# clear of them, and ahead of the estimate, which new nets would make stale.
source flow/spares.tcl
estimate_parasitics -placement

# RELEASE SCRIPTED CELLS
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# ELECTRICAL REPAIR
# The functional SDC holds scan_en at 0, so repair sees no slew on its net,
# which reaches the SE pin of every flop. The case is lifted for this step
# only, so that the net gets a buffer tree.
# A level may keep a margin under the slew and capacitance limits, which
# extraction after routing eats into.
set margins {}
if {[info exists repair_slew_margin]} {
  lappend margins -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
}
unset_case_analysis [get_ports scan_en]
repair_design {*}$margins
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]

# SETUP REPAIR
# Repair once cloned the top's fab_clk select, which split its registers
# between two clock roots, so the clock selects are left alone here.
set_dont_touch [get_cells $clock_root_cells]
repair_timing -setup -repair_tns 100 -verbose
unset_dont_touch [get_cells $clock_root_cells]

# DETAILED PLACEMENT
global_connect
detailed_placement
# No optimize_mirroring after legalisation: on one input it gave different
# databases from run to run (the partition's repair stage: three results in
# four runs on four threads, two in two with only that call on one thread),
# and every later stage followed. Without it, four runs of this stage and
# five of the tree stage on four threads each gave one database. Mirroring
# had shortened the partition's wire by 0.85% here (design review C10).
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $build/placed_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $build/placed_paths.rpt
report_wns
report_tns
report_worst_slack -max
report_design_area
report_cell_usage

# THRESHOLD FLAVOURS
# Counted over cells, without taps, ties and macros.
set counts {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    incr cells
  }
}
dict for {flavour count} $counts {
  utl::info FLW 9 [format "%-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

write_db $build/placed.odb
