fconfigure stdout -buffering line
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/asap7.tcl

proc stop {message} {
  puts "ERROR $message"
  exit 2
}

# INPUTS
set corner $::env(CORNER)
set code [dict get $corner_codes $corner]
set handoff $::env(HANDOFF_DIR)
set top_dir $::env(TOP_DIR)
set port_dir $::env(PORT_DIR)
set instances {u_port0 u_port1 u_port2 u_port3}
set netlists [list $port_dir/final.v $top_dir/final.v]
set top_parasitics $handoff/lire_top/lire_top_$code.spef
set port_parasitics $handoff/lire_port/lire_port_$code.spef
foreach path [concat $netlists [list $top_parasitics $port_parasitics]] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

# The derates of constraints/lire_electrical.sdc, which the chip applies to
# the model's delay arcs again, so those arcs are written divided by them.
# Setup and hold arcs take no derate and are written as timed.
set derate {min 0.95 max 1.05}

# FLAT DESIGN
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design lire_top
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] == 0 || ![get_property $cell is_hierarchical]} {
    stop "$instance is not linked to the partition's netlist"
  }
}
read_spef $top_parasitics
foreach instance $instances {
  read_spef -path $instance $port_parasitics
}

# CONSTRAINTS
# As the model check reads them: before the clocks propagate, so every port
# delay counts from its clock's edge at the source.
read_sdc constraints/lire_top.sdc
set_propagated_clock [all_clocks]
# Pin arrivals are read only after a search, which this starts.
report_worst_slack -max
report_worst_slack -min

# PORTS
set file [open $top_dir/final.v]
set text [read $file]
close $file
if {![regexp {module lire_top\s*\(([^;]*)\);} $text -> header]} {
  stop "no module header in $top_dir/final.v"
}
set port_names [lmap name [split $header ,] {string trim $name}]
set buses {}
set directions {}
foreach {-> direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
  dict set directions $name $direction
  if {[regexp {\[(\d+):(\d+)\]} $range -> from to]} {
    dict set buses $name [list $from $to]
  }
}

proc bits {name} {
  if {![dict exists $::buses $name]} {
    return [list $name]
  }
  lassign [dict get $::buses $name] from to
  set step [expr {$from > $to ? -1 : 1}]
  set names {}
  for {set index $from} {$index != $to + $step} {incr index $step} {
    lappend names "$name\[$index\]"
  }
  return $names
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc edge_name {mark} {
  return [expr {$mark eq "^" || $mark eq "rise" ? "rise" : "fall"}]
}

# CLOCK PORTS
# The driver that the constraints put on a clock port is part of every
# latency in flat timing, and the model side puts it on the model's pin,
# whose capacitance is the whole net's. The arcs leave out that driver's
# delay into the lumped net, which a probe of the same cell gives, and keep
# the rest of the flat delay to the first cell, most of it the wire's. The
# driving cell is the one of constraints/lire_electrical.sdc.
set driving_cell BUFx4_ASAP7_75t_R
set scene [sta::cmd_scene]
make_instance model_probe [lindex [get_lib_cells */$driving_cell] 0]
make_net model_probe_load
connect_pin model_probe_load model_probe/Y

# {rise seconds fall seconds} of the probe into a lumped load, nominal
proc probe_delays {capacitance delay} {
  set_load $capacitance [get_nets model_probe_load]
  sta::redirect_string_begin
  report_dcalc -from [get_pins model_probe/A] -to [get_pins model_probe/Y] -$delay -digits 4
  set report [sta::redirect_string_end]
  set found {}
  set edge ""
  foreach line [split $report "\n"] {
    if {[regexp {^A ([v^]) -> Y} $line -> mark]} {
      set edge [edge_name $mark]
    } elseif {$edge ne "" && [regexp {^Delay = ([-0-9.]+)} $line -> value]} {
      dict set found $edge $value
      set edge ""
    }
  }
  if {[dict size $found] != 2} {
    stop "no delay of the probe in: $report"
  }
  return $found
}
set clock_ports {}
set clock_of_port {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    dict set clock_of_port $name [get_name $clock]
    lappend clock_ports $name
  }
}
# As for any driving cell, the port's arrival takes the probe's delay less
# its delay without load.
set driver_delay {}
foreach delay {min max} {
  set unloaded($delay) [probe_delays 0.0 $delay]
}
foreach name $clock_ports {
  set load [expr {[[get_nets $name] capacitance $scene max] * 1e15}]
  foreach delay {min max} {
    dict for {edge value} [probe_delays $load $delay] {
      set value [expr {$value - [dict get $unloaded($delay) $edge]}]
      dict set driver_delay $name $edge $delay [expr {$value * [dict get $derate $delay]}]
    }
  }
}
delete_instance model_probe
delete_net model_probe_load

# INPUT CHECKS
# One setup and one hold arc a port, clock and data edge, from the port's worst
# path to that clock. The arc is the data path from the first cell less the
# capture clock's latency past the driver, plus the register's margin. The
# ports under a max_delay with -ignore_clock_latency (the resets) get their
# recovery arc without the latency, because the bound counts only the wire to
# the synchronizer's clear pin. Timed as a clocked check elsewhere, such an arc
# reads pessimistic by the capture latency.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set checks {}
proc add_checks {ports delay edge count} {
  foreach end [find_timing_paths -${edge}_from $ports -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count $count] {
    set role [$end check_role]
    if {[$end target_clk] eq "NULL" || [string match "output*" $role]} {
      continue
    }
    set points [get_property $end points]
    set port [get_full_name [get_property [lindex $points 0] pin]]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 1] arrival]}]
    set margin [ps [$end margin]]
    set clock [$end target_clk]
    set clock_edge [edge_name [[$end target_clk_edge] transition]]
    set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
    set latency [expr {[ps [$end target_clk_delay]]
      - [dict get $::driver_delay $clock_port $clock_edge [expr {$delay eq "max" ? "min" : "max"}]]}]
    set ignores_latency 0
    if {[$end is_path_delay] && [regexp {PathDelay ([-0-9.e]+)ns} [[$end path] tag] -> bound]} {
      set ignores_latency [expr {abs([ps [$end data_required_time]] + $margin - 1000 * $bound) < 0.01}]
    }
    if {$ignores_latency} {
      set latency 0.0
    }
    if {$delay eq "max"} {
      set value [expr {$data - $latency + $margin}]
    } else {
      set value [expr {$latency + $margin - $data}]
    }
    set type [dict get {setup setup hold hold recovery recovery removal removal} $role]
    set key [list $port [list $clock_port ${type}_[expr {$clock_edge eq "rise" ? "rising" : "falling"}]] $edge]
    if {![dict exists $::checks {*}$key] || $value > [dict get $::checks {*}$key]} {
      dict set ::checks {*}$key $value
    }
    dict set ::checked $port $delay 1
  }
}

# Every port's worst paths come from the worst few at each register. A port
# that only converges with others on a register (the address decoders) may be
# left out of those, and is then searched alone.
set checked {}
foreach delay {max min} {
  foreach edge {rise fall} {
    add_checks $data_inputs $delay $edge 8
  }
  foreach port $data_inputs {
    set slack [get_property $port slack_$delay]
    if {![dict exists $checked [get_full_name $port] $delay] && [string is double -strict $slack] && abs($slack) < 1e20} {
      foreach edge {rise fall} {
        add_checks $port $delay $edge 1
      }
    }
  }
}

# OUTPUT DELAYS
# One clock-to-output arc a port, launching clock and port edge, early from
# the fastest path and late from the slowest. Where the capturing clock is
# itself propagated (the forwarded clocks), the credit for the clock path that
# launch and capture share is folded into the arc, since the model's launch and
# its forwarded clock arc share nothing.
set clock_outputs {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      dict set clock_outputs [get_full_name $source] [get_name $clock]
    }
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![dict exists $clock_outputs [get_full_name $port]]} {
    lappend data_outputs $port
  }
}

# Common path credit of each forwarded-clock path, which only the report gives.
# It is signed as it adds to the required time, negative for hold.
proc credits {ports delay edge} {
  sta::redirect_string_begin
  report_checks -${edge}_to $ports -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -format json
  set json [sta::redirect_string_end]
  set found {}
  set index 0
  while {[set start [string first {"endpoint": "} $json $index]] >= 0} {
    set start [expr {$start + 13}]
    set index [string first {"} $json $start]
    set endpoint [string range $json $start [expr {$index - 1}]]
    set index [string first {"crpr": } $json $index]
    if {$index < 0 || ![regexp {^"crpr": ([-0-9.e+]+)} [string range $json $index [expr {$index + 40}]] -> credit]} {
      stop "no common path credit after $endpoint in the report"
    }
    dict set found $endpoint [ps $credit]
  }
  return $found
}

set forwarded_outputs [lmap port $data_outputs {
  expr {[regexp {^tx\d_} [get_full_name $port]] ? $port : [continue]}
}]
set outputs {}
foreach delay {max min} {
  foreach edge {rise fall} {
    set credit [credits $forwarded_outputs $delay $edge]
    foreach end [find_timing_paths -${edge}_to $data_outputs -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 8] {
      if {![$end is_output_delay]} {
        continue
      }
      set points [get_property $end points]
      set port [get_full_name [get_property [lindex $points end] pin]]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src} [[$end path] tag] -> launch_clock launch_mark]} {
        stop "no launching clock on the path to $port"
      }
      set launch_edge [edge_name $launch_mark]
      set clock [sta::find_clock $launch_clock]
      set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
      set arrival [expr {[get_property [lindex $points end] arrival] - [ps [$clock time $launch_edge]]
        - [dict get $driver_delay $clock_port $launch_edge $delay]}]
      if {[$end target_clk_delay] != 0.0} {
        if {![dict exists $credit $port]} {
          stop "no common path credit for $port"
        }
        set arrival [expr {$arrival - [dict get $credit $port]}]
      }
      set value [expr {$arrival / [dict get $derate $delay]}]
      set key [list $port $delay [list $clock_port [expr {$launch_edge eq "rise" ? "rising_edge" : "falling_edge"}]] $edge]
      if {[dict exists $outputs {*}$key]} {
        set value [tcl::mathfunc::$delay $value [dict get $outputs {*}$key]]
      }
      dict set outputs {*}$key $value
    }
  }
}

# FORWARDED CLOCKS
# Each tx_fclk pin gets an inverting arc from core_clk, which the constraints
# name as its source, with its latency from the clock's source edge less the
# driver, early and late.
set forwarded {}
set master_port core_clk
dict for {name clock_name} $clock_outputs {
  set clock [sta::find_clock $clock_name]
  set pin [sta::find_pin $name]
  foreach edge {rise fall} {
    set master_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    foreach delay {min max} {
      set arrival [get_property $pin arrival_${delay}_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        stop "$clock_name does not reach $name"
      }
      set latency [expr {$arrival - [ps [$clock time $edge]] - [dict get $driver_delay $master_port $master_edge $delay]}]
      dict set forwarded $name $delay $edge [expr {$latency / [dict get $derate $delay]}]
    }
  }
  dict set forwarded $name master $master_port
}

# PIN LOADS AND SLEWS
set loads {}
foreach port [all_inputs] {
  set net [get_nets -quiet [get_full_name $port]]
  dict set loads [get_full_name $port] [expr {[llength $net] ? [$net capacitance $scene max] * 1e15 : 0.0}]
}
set slews {}
foreach port [all_outputs] {
  foreach delay {min max} {
    foreach edge {rise fall} {
      dict set slews [get_full_name $port] $delay $edge [get_property $port slew_${delay}_$edge]
    }
  }
}

# LIBERTY
# The early model for read_liberty -min and the late one for -max. Both hold
# the same check arcs.
proc scalar {group value} {
  return [format "        %s(scalar) {\n          values(\"%.4f\");\n        }\n" $group $value]
}

proc pin_group {name delay} {
  set direction [dict get $::directions [regsub {\[\d+\]$} $name {}]]
  set text "      direction : $direction;\n"
  if {$direction eq "input"} {
    append text [format "      capacitance : %.4f;\n" [dict get $::loads $name]]
    if {$name in $::clock_ports} {
      append text "      clock : true;\n"
    }
  }
  set arcs {}
  if {[dict exists $::checks $name]} {
    set arcs [dict get $::checks $name]
  }
  if {[dict exists $::outputs $name $delay]} {
    set arcs [dict merge $arcs [dict get $::outputs $name $delay]]
  }
  dict for {key edges} $arcs {
    lassign $key clock_port type
    append text "      timing() {\n        related_pin : \"$clock_port\";\n        timing_type : $type;\n"
    if {[string match *_edge $type]} {
      append text "        timing_sense : non_unate;\n"
      foreach edge {rise fall} {
        if {[dict exists $edges $edge]} {
          append text [scalar cell_$edge [dict get $edges $edge]]
          append text [scalar ${edge}_transition [dict get $::slews $name $delay $edge]]
        }
      }
    } else {
      foreach edge {rise fall} {
        if {[dict exists $edges $edge]} {
          append text [scalar ${edge}_constraint [dict get $edges $edge]]
        }
      }
    }
    append text "      }\n"
  }
  if {[dict exists $::forwarded $name]} {
    append text "      timing() {\n        related_pin : \"[dict get $::forwarded $name master]\";\n"
    append text "        timing_sense : negative_unate;\n        timing_type : combinational;\n"
    foreach edge {rise fall} {
      append text [scalar cell_$edge [dict get $::forwarded $name $delay $edge]]
      append text [scalar ${edge}_transition [dict get $::slews $name $delay $edge]]
    }
    append text "      }\n"
  }
  return $text
}

file mkdir $handoff/lire_top
foreach {delay kind} {min early max late} {
  set path $handoff/lire_top/lire_top_${code}_$kind.lib
  set file [open $path.part w]
  puts $file "library (lire_top_${corner}_$kind) {"
  puts $file "  delay_model : table_lookup;"
  puts $file "  time_unit : \"1ps\";"
  puts $file "  capacitive_load_unit (1,fF);"
  puts $file "  voltage_unit : \"1v\";"
  puts $file "  current_unit : \"1mA\";"
  puts $file "  pulling_resistance_unit : \"1kohm\";"
  puts $file "  leakage_power_unit : 1pW;"
  foreach item {input_threshold_pct output_threshold_pct} {
    puts $file "  ${item}_rise : 50;\n  ${item}_fall : 50;"
  }
  puts $file "  slew_lower_threshold_pct_rise : 10;\n  slew_lower_threshold_pct_fall : 10;"
  puts $file "  slew_upper_threshold_pct_rise : 90;\n  slew_upper_threshold_pct_fall : 90;"
  set widths [lsort -unique -integer [lmap range [dict values $buses] {
    expr {abs([lindex $range 0] - [lindex $range 1]) + 1}
  }]]
  foreach width $widths {
    puts $file "  type (bus_$width) {\n    base_type : array;\n    data_type : bit;\n    bit_width : $width;"
    puts $file "    bit_from : [expr {$width - 1}];\n    bit_to : 0;\n  }"
  }
  puts $file "  cell (lire_top) {"
  foreach name $port_names {
    if {[dict exists $buses $name]} {
      lassign [dict get $buses $name] from to
      puts $file "    bus (\"$name\") {\n      bus_type : bus_[expr {abs($from - $to) + 1}];"
      puts $file "      direction : [dict get $directions $name];"
      foreach bit [bits $name] {
        puts $file "    pin (\"$bit\") {\n[pin_group $bit $delay]    }"
      }
      puts $file "    }"
    } else {
      puts $file "    pin (\"$name\") {\n[pin_group $name $delay]    }"
    }
  }
  puts $file "  }\n}"
  close $file
  file rename -force $path.part $path
}

# SUMMARY
set timed_inputs [dict keys $checks]
set timed_outputs [dict keys $outputs]
puts "MODEL $code: check arcs on [llength $timed_inputs] inputs, delay arcs on [llength $timed_outputs] outputs,\
  [dict size $forwarded] forwarded clocks"
foreach port [concat $data_inputs $data_outputs] {
  set name [get_full_name $port]
  if {$name ni $timed_inputs && $name ni $timed_outputs} {
    foreach delay {max min} {
      set slack [get_property $port slack_$delay]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        puts "MODEL $code: $name has a $delay slack of $slack ps in flat timing and no arc"
      }
    }
  }
}
