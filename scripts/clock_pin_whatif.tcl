# What-if on a routed top: the slew at one register clock pin at TT on the
# sign-off extraction, as it stands and with its leaf buffer and the leaf's
# parent swapped to SLVT (replace_cell, wires and extraction kept). The
# database is not written. Run from the repository:
#
#   LEVEL=lire_top BUILD_DIR=build/lire_top SDC=constraints/lire_top.sdc \
#   WHATIF_PIN='g_bank[0].u_bank/out_data[187]$_DFF_P_/CLK' \
#   WHATIF_SPEF=build/signoff/lire_top/parasitics/TT.spef \
#   openroad -no_init -no_splash -exit scripts/clock_pin_whatif.tcl
set corners {typical}
set ::clock_tree_built 1
set input $::env(BUILD_DIR)/final.odb
set stage none
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef $::env(WHATIF_SPEF)
set pin [get_pins -quiet $::env(WHATIF_PIN)]
if {$pin eq ""} {
  utl::error FLW 240 "no pin $::env(WHATIF_PIN)"
}
proc driver_of {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    utl::error FLW 241 "[get_full_name $pin] has no single driver"
  }
  return [get_cells -of_objects $driver]
}
proc slvt {cell} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $cell {_ASAP7_75t_SL}]
}
proc show {label} {
  puts [format "WHATIF %-22s slew %.1f ps, arrival %.1f ps" $label \
    [get_property $::pin slew_max] [get_property $::pin arrival_max_rise]]
}
set leaf [driver_of $pin]
set parent [driver_of [get_pins -of_objects $leaf -filter "direction==input"]]
puts "WHATIF leaf [get_full_name $leaf] [get_property $leaf ref_name], parent [get_full_name $parent] [get_property $parent ref_name]"
show "as routed"
replace_cell $leaf [slvt [get_property $leaf ref_name]]
show "leaf in SLVT"
replace_cell $parent [slvt [get_property $parent ref_name]]
show "leaf and parent in SLVT"
