source flow/asap7.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl

# THREADS
# Each stage runs on the thread count that its section of the settings
# gives, so that a build does not follow the machine. A level whose settings
# give none runs on four.
if {![info exists stage]} {
  set stage none
}
set_thread_count [expr {[info exists ${stage}_threads] ? [set ${stage}_threads] : 4}]
utl::info FLW 10 "stage $stage on [ord::thread_count] threads"

# optimize_mirroring gave two different databases in three runs on one input
# on four threads, and one database in three runs on one thread (design
# review C10), so each stage mirrors on one thread and goes on with its own.
proc mirror_cells {} {
  set threads [ord::thread_count]
  set_thread_count 1
  optimize_mirroring
  set_thread_count $threads
}

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
suppress_message PPL 70
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
# A stage that repairs hold loads the slow and the fast corner. A partition's
# views are written in sessions of one corner each, since a view written with
# several corners loaded takes the slow corner's delays.
if {![info exists corners]} {
  set corners {slow}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
    read_liberty {*}$corner_option $lib
  }
  foreach lib $block_libs {
    read_liberty {*}$corner_option [string map [list _slow.lib _$corner.lib] $lib]
  }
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
