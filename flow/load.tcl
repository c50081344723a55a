source flow/asap7.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
set_thread_count 4

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
suppress_message PPL 70
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs $block_libs] {
  read_liberty $lib
}

# DESIGN
if {[file extension $input] eq ".v"} {
  read_verilog $input
  link_design $top
} else {
  read_db $input
}

# CONSTRAINTS
# Any warning while the SDC is read stops the stage, because most such
# warnings name an object that matches nothing, whose constraint would be
# lost without a trace.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $sdc_messages]
if {[llength $sdc_warnings] > 0} {
  utl::error FLW 1 "[llength $sdc_warnings] warnings while reading $::env(SDC)"
}
source $platform_dir/setRC.tcl
