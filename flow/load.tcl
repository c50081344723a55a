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
# SHIFT-MODE REFERENCES
# The shift constraints time their ports from the register nearest the mean
# scan_clk arrival (at_mean_arrival), chosen while they are read. This timer
# passes no rising edge through a clock gate whose test enable is held at 1,
# so with scan_en held, as the constraints hold it, the mean counts only the
# ungated registers, and read here the choice rests on no parasitics. On the
# routed top of clean-signoff-1 at FF on the flow's extraction, the choice
# made here was scan_lockup_7 and the fabric input fab_in[91] read +4.3 ps of
# shift hold, where sign-off read -27.5 ps; with scan_en free after the
# extraction, the mean counted 9,268 registers against 3,024 and chose
# sign-off's register. A stage of the shift mode calls this once its
# parasitics are in and scan_en is free: the constraints are read again with
# scan_en's case analysis left out, and the clocks propagated again.
proc shift_references {} {
  rename ::set_case_analysis ::flow_set_case_analysis
  proc ::set_case_analysis {args} {
    set kept {}
    foreach object [lindex $args end] {
      if {[get_full_name $object] ne "scan_en"} {
        lappend kept $object
      }
    }
    if {[llength $kept] > 0} {
      ::flow_set_case_analysis {*}[lrange $args 0 end-1] $kept
    }
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $::env(SDC)} message]
  set messages [utl::teeStringEnd]
  rename ::set_case_analysis {}
  rename ::flow_set_case_analysis ::set_case_analysis
  if {$failed} {
    utl::error FLW 175 "reading $::env(SDC) again with scan_en free: $message"
  }
  set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $messages]
  if {[llength $warnings] > 0} {
    utl::error FLW 176 "[llength $warnings] warnings while reading $::env(SDC) again: [lindex $warnings 0]"
  }
  set_propagated_clock [all_clocks]
  lassign [::clock_arrival::measure scan_clk] name pins means
  set reference [lindex [at_mean_arrival scan_clk] end]
  utl::info FLW 177 [format "shift references read again with scan_en free: %d registers on scan_clk, reference %s" \
    [dict size $pins] [get_full_name $reference]]
}
source $platform_dir/setRC.tcl
