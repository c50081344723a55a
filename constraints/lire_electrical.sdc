# DRIVERS
# The session that writes the partition's timing views sets timing_view and leaves the drivers out,
# because write_timing_model would count the clock pin's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# LOADS
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
