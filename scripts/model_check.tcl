fconfigure stdout -buffering line
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/asap7.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "MODEL CHECK ERROR: $message"
  exit 2
}

# Largest difference between the model's slack and flat timing's at any port,
# as the Integration notes state it under Timing model of the top
set bound_ps 10.0

# INPUTS
# The side is flat (both levels' routed netlists and the hand-off parasitics),
# model (the top's timing model inside a wrapper with the top's ports), or
# compare, which reads the port slacks that the other two wrote and writes
# the comparison into the hand-off.
set corner [setting CHECK_CORNER slow]
if {![dict exists $corner_codes $corner]} {
  stop "CHECK_CORNER must be one of [dict keys $corner_codes], not $corner"
}
set code [dict get $corner_codes $corner]
set side [setting CHECK_SIDE flat]
set handoff [setting HANDOFF_DIR build/handoff]
set output [setting CHECK_OUT $handoff/lire_top]
set work [setting CHECK_WORK $handoff/checks]
set top_dir [setting TOP_DIR build/lire_top]
set port_dir [setting PORT_DIR build/lire_port]
set instances {u_port0 u_port1 u_port2 u_port3}
# The early model serves the min paths and the late one the max paths.
set models [dict create min $handoff/lire_top/lire_top_${code}_early.lib max $handoff/lire_top/lire_top_${code}_late.lib]
set netlists [list $port_dir/final.v $top_dir/final.v]
set parasitics [list lire_top $handoff/lire_top/lire_top_$code.spef]
foreach instance $instances {
  lappend parasitics $instance $handoff/lire_port/lire_port_$code.spef
}
set slack_file $work/model_check_${side}_$code.tsv
file mkdir $output $work

# A test case may swap inputs before anything is read.
set case [setting CHECK_CASE ""]
if {$case ne ""} {
  source $case
}

# COMPARISON
if {$side eq "compare"} {
  set slacks {}
  foreach kind {model flat} {
    set path $work/model_check_${kind}_$code.tsv
    if {![file readable $path]} {
      stop "cannot read $path"
    }
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    if {[llength $lines] < 2} {
      stop "$path holds no port"
    }
    foreach line [lrange $lines 1 end] {
      if {![regexp {^(\S+)\t(max|min)\t(\S+)$} $line -> port check slack]
          || !($slack eq "none" || [string is double -strict $slack])} {
        stop "unread line in $path: $line"
      }
      dict set slacks $port $check $kind $slack
    }
  }

  set compared 0
  set misses 0
  set worst {max {0.0 -} min {0.0 -}}
  set report [open $output/model_check_$code.tsv w]
  puts $report "port\tcheck\tmodel_ps\tflat_ps\terror_ps"
  dict for {port checks} $slacks {
    dict for {check kinds} $checks {
      set model_slack [expr {[dict exists $kinds model] ? [dict get $kinds model] : "none"}]
      set flat_slack [expr {[dict exists $kinds flat] ? [dict get $kinds flat] : "none"}]
      if {$model_slack eq "none" && $flat_slack eq "none"} {
        continue
      }
      if {$model_slack eq "none" || $flat_slack eq "none"} {
        puts "MISS $code $port $check: model $model_slack, flat $flat_slack"
        puts $report "$port\t$check\t$model_slack\t$flat_slack\tnone"
        incr misses
        continue
      }
      set error [expr {$model_slack - $flat_slack}]
      puts $report [format "%s\t%s\t%.2f\t%.2f\t%+.2f" $port $check $model_slack $flat_slack $error]
      incr compared
      if {abs($error) > abs([lindex [dict get $worst $check] 0])} {
        dict set worst $check [list $error $port]
      }
      if {abs($error) > $bound_ps} {
        puts [format "MISS %s %s %s: model %.2f ps, flat %.2f ps, error %+.2f ps (at most %.1f)" \
          $code $port $check $model_slack $flat_slack $error $bound_ps]
        incr misses
      }
    }
  }
  close $report
  foreach check {max min} {
    lassign [dict get $worst $check] error port
    puts [format "MODEL CHECK %s %s: worst error %+.2f ps at %s" $code $check $error $port]
  }
  if {$compared == 0} {
    stop "no port has a slack on both sides"
  }
  if {$misses > 0} {
    puts "MODEL CHECK FAIL $code: $misses of [expr {$compared + $misses}] port checks outside $bound_ps ps"
    exit 1
  }
  puts "MODEL CHECK PASS $code: $compared port checks within $bound_ps ps"
  exit 0
}

if {$side ni {flat model}} {
  stop "CHECK_SIDE must be flat, model or compare, not $side"
}
set inputs [expr {$side eq "flat" ? [concat $netlists [dict values $parasitics]] : [concat $top_dir/final.v [dict values $models]]}]
foreach path $inputs {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

# LIBRARIES
# The memories have a typical view only, which every corner reads.
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
  read_liberty $lib
}

# DESIGN
# Tap, fill and decap cells have no timing view and stay black boxes.
if {$side eq "flat"} {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {[catch {link_design lire_top} message]} {
    stop "lire_top does not link: $message"
  }
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] == 0 || ![get_property $cell is_hierarchical]} {
      stop "$instance is not linked to the partition's netlist"
    }
  }
  read_spef [dict get $parasitics lire_top]
  foreach instance $instances {
    read_spef -path $instance [dict get $parasitics $instance]
  }
} else {
  # The wrapper has the top's ports, each wired to the model's pin of that name.
  read_liberty -min [dict get $models min]
  read_liberty -max [dict get $models max]
  set file [open $top_dir/final.v]
  set text [read $file]
  close $file
  if {![regexp {module lire_top\s*\(([^;]*)\);} $text -> ports]} {
    stop "no module header in $top_dir/final.v"
  }
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $text]
  set names [lmap name [split $ports ,] {string trim $name}]
  set wrapper $work/model_check_wrapper.v
  set file [open $wrapper w]
  puts $file "module lire_top_context ([join $names {, }]);"
  foreach declaration $declarations {
    puts $file "  [string trim $declaration]"
  }
  puts $file "  lire_top u_model ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  if {[catch {link_design lire_top_context} message]} {
    stop "the wrapper does not link: $message"
  }
  if {[get_property [get_cells u_model] ref_name] ne "lire_top"} {
    stop "u_model is not the timing model"
  }
}

# CONSTRAINTS
# The top's functional constraints, read before the clocks propagate, so
# that every port delay counts from its clock's edge at the source and means
# the same on both sides. The model's delay arcs take the 5% derate like any
# cell's, and its setup and hold arcs none.
read_sdc constraints/lire_top.sdc
set_propagated_clock [all_clocks]

# PORT SLACKS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set file [open $slack_file.part w]
puts $file "port\tcheck\tslack_ps"
set timed 0
# An input that drives no cell still shows its input delay against a required
# time of zero, which is no path, so it counts as untimed on both sides.
proc drives_nothing {port} {
  set pin [sta::find_pin [get_full_name $port]]
  set loaded 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && [$other is_load]} {
      set loaded 1
    }
  }
  $connected finish
  return [expr {!$loaded}]
}

foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set dangling [expr {[get_property $port direction] eq "input" && [drives_nothing $port]}]
  foreach check {max min} {
    set slack [get_property $port slack_$check]
    if {$dangling || ![string is double -strict $slack] || abs($slack) > 1e20} {
      set slack none
    } else {
      set slack [format %.3f $slack]
      incr timed
    }
    puts $file "$name\t$check\t$slack"
  }
}
close $file
file rename -force $slack_file.part $slack_file
puts "MODEL CHECK $side $code: $timed port checks timed, written to $slack_file"
