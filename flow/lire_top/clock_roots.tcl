# CLOCK ROOTS
# Each clock select is the root of its tree. Timing repair once cloned the
# fab_clk select, which split its registers between two roots, so the selects
# are left untouched.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_*_clock_select [$inst getName]]} {
    $inst setDoNotTouch 1
    utl::info FLW 42 "[$inst getName] kept as a clock root"
  }
}
