# The SDC leaves out its driving cells, which the timing model would count
# into every arc of the clock pins, and the forwarded clock.
set timing_view 1
set ::clock_tree_built 1
set view_corner $::env(CORNER)
set corners [list $view_corner]
set view_stage $::env(VIEW_STAGE)
# Each corner takes two sessions: VIEW_PART=model writes the timing model
# (and at the slow corner the abstract), VIEW_PART=forward then measures the
# forwarded clock and writes its arc into that model. In one session the
# search for the forwarded clock made every clock-to-output arc of a model
# written after it late: at the slow corner store_first read 363.6 ps at
# 4 fF against 352.2 ps on its latest path in report_checks without derates
# (port-route-9), and the top's hold on the partition's outputs read about
# that much better than flat timing (u_port3's north output: +6.5 ps at the
# top against -13.1 ps flat at SS, top-route-10). A model written first
# changed the forwarded clock's measurement after it instead (by 0.8 ps).
set view_part $::env(VIEW_PART)
set input $::env(BUILD_DIR)/$view_stage.odb
# Views go to VIEW_DIR when it is given (the early views from the tree, in a
# folder of their own), else beside the database.
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(BUILD_DIR)}]
file mkdir $view_dir
set stage final
source flow/load.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# Views from the routed partition read its extraction. Views written right
# after the tree, which let the top start before the partition is routed,
# use the placement estimate.
if {$view_stage eq "final"} {
  read_spef $build/final.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

if {$view_part eq "model"} {
  # TIMING MODEL
  # Written in a session of one corner, so that no arc takes another corner's
  # delay.
  set_clock_latency -source 0 [all_clocks]
  set model $view_dir/${top}_$view_corner.lib
  write_timing_model -library_name ${top}_$view_corner -cell_name $top $model

  # ABSTRACT
  if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  }
  exit
} elseif {$view_part ne "forward"} {
  utl::error FLW 95 "VIEW_PART is $view_part, neither model nor forward"
}
set model $view_dir/${top}_$view_corner.lib

# FORWARDED CLOCK
# The model cannot carry tx_fclk as a clock that passes through, so its path
# is measured from the first cell behind the clock pin, through the tree and
# the forwarding inverter, to the pin, one delay a transition, and written
# below as a plain inverting arc from core_clk.
set forward {}
foreach edge {fall rise} {
  set points [get_property [find_timing_paths -unconstrained -${edge}_from [get_ports core_clk] \
    -to [get_ports tx_fclk]] points]
  dict set forward $edge [expr {[get_property [lindex $points end] arrival]
    - [get_property [lindex $points 1] arrival]}]
}
set forward_slew [list [get_property [get_ports tx_fclk] slew_max_rise] \
  [get_property [get_ports tx_fclk] slew_max_fall]]

# Index just past the brace that closes the group opened at start
proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [expr {$index + 1}]
        }
      }
    }
  }
  error "unbalanced Liberty group at $start"
}

set file [open $model]
set text [read $file]
close $file

# The forwarded clock pin gets its inverting arc from core_clk.
set start [string first "pin(\"tx_fclk\") \{" $text]
set arc [format {pin("tx_fclk") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "core_clk";
        timing_sense : negative_unate;
        timing_type : combinational;
        cell_rise(scalar) {
          values("%.5f");
        }
        rise_transition(scalar) {
          values("%.5f");
        }
        cell_fall(scalar) {
          values("%.5f");
        }
        fall_transition(scalar) {
          values("%.5f");
        }
      }
    }} [dict get $forward fall] [lindex $forward_slew 0] [dict get $forward rise] [lindex $forward_slew 1]]
set text [string replace $text $start [expr {[group_end $text $start] - 1}] $arc]
set file [open $model w]
puts -nonewline $file $text
close $file

