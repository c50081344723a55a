fconfigure stdout -buffering line
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/asap7.tcl
set started [clock seconds]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set problems {}
proc problem {message} {
  lappend ::problems $message
  puts "ERROR $message"
}

proc stop_if_problems {} {
  if {[llength $::problems] > 0} {
    file delete -force $::corner_record
    puts "FLAT TIMING ERROR: [llength $::problems] input problems, nothing measured"
    exit 2
  }
}

# INPUTS
# The sign-off command's own netlist and parasitics of a level are taken when it
# has written them for this corner, unless the flow has written a newer netlist
# since, and the flow's are taken otherwise.
set corner [setting FLAT_CORNER slow]
if {$corner ni {slow fast}} {
  puts "FLAT TIMING ERROR: FLAT_CORNER must be slow or fast, not $corner"
  exit 2
}
set output [setting FLAT_OUT build/flat]
set document [setting FLAT_DOC doc/port_budgets.rst]
set corner_record $output/flat_timing_$corner.dict
file mkdir $output

set instances {u_port0 u_port1 u_port2 u_port3}
set netlists {}
set parasitics {}
foreach {level build signoff} [list \
    lire_top [setting TOP_DIR build/lire_top] [setting TOP_SIGNOFF_DIR build/signoff/lire_top] \
    lire_port [setting PORT_DIR build/lire_port] [setting PORT_SIGNOFF_DIR build/signoff/lire_port]] {
  set judged $signoff/parasitics/$corner.spef
  if {[file exists $judged] && !([file exists $build/final.v] && [file mtime $build/final.v] > [file mtime $judged])} {
    dict set netlists $level $signoff/layout/final.v
    set spef $judged
  } else {
    dict set netlists $level $build/final.v
    set spef $build/final.spef
  }
  if {$level eq "lire_top"} {
    dict set parasitics lire_top $spef
  } else {
    foreach instance $instances {
      dict set parasitics $instance $spef
    }
  }
}

# A test case may swap inputs or add constraints before anything is read.
set extra_constraints {}
set case [setting FLAT_CASE ""]
if {$case ne ""} {
  source $case
}

foreach file [concat [dict values $netlists] [dict values $parasitics]] {
  if {![file readable $file]} {
    problem "cannot read $file"
  }
}
stop_if_problems

# LIBRARIES
puts "flat timing at the $corner corner"
# The memories have a typical view only, which the flow reads at every corner.
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
  read_liberty $lib
}

# DESIGN
# Tap, fill and decap cells have no timing view and are left as black boxes.
# Any other warning of the linker, such as a pin that the partition lacks, stops the run.
sta::redirect_string_begin
read_verilog [dict get $netlists lire_port]
read_verilog [dict get $netlists lire_top]
set linked [expr {![catch {link_design lire_top}]}]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {!$linked} {
  problem "lire_top does not link"
  stop_if_problems
}
set physical_only {^(TAPCELL|FILLER|DECAP)}
foreach line [split $messages "\n"] {
  if {[regexp {^(Warning|Error)} $line] && ![regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} {
    problem "linker: $line"
  }
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] == 0} {
    problem "$instance is not in the top's netlist"
  } elseif {![get_property $cell is_hierarchical]} {
    problem "$instance is not linked to the partition's netlist"
  }
}
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
    set master [get_property $inst ref_name]
    if {![regexp $physical_only $master]} {
      lappend unlinked "[get_full_name $inst] ($master)"
    }
  }
}
if {[llength $unlinked] > 0} {
  problem "[llength $unlinked] instances without a timing view, first [lindex $unlinked 0]"
}
stop_if_problems

# PARASITICS
puts "reading parasitics"
read_spef [dict get $parasitics lire_top]
foreach instance $instances {
  if {[dict exists $parasitics $instance]} {
    read_spef -path $instance [dict get $parasitics $instance]
  }
}

# Clock tree dummy loads drive no net, so only drivers with a load must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set loaded 0
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $driver && [$other is_load]} {
      set loaded 1
    }
  }
  $connected finish
  if {$loaded} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  problem "[llength $unannotated] loaded nets without parasitics, first driver [lindex $unannotated 0]"
}
stop_if_problems

# CONSTRAINTS
puts "reading constraints"
set ::clock_tree_built 1
read_sdc constraints/lire_top.sdc
set_propagated_clock [all_clocks]
foreach command $extra_constraints {
  eval $command
}

# MEASUREMENTS
# A register's latency is the late arrival of the rising edge at its clock pin,
# counted from the clock's edge at its source, as report_clock_latency counts it.
# It includes the modelled driver's switching of the clock pin's own load.
proc latencies {clock_pins} {
  set found {}
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    if {[regexp {^S?DFFL} [get_property [$pin instance] ref_name]]} {
      problem "$name is a falling-edge register, which this script does not measure"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      problem "$name is not reached by its clock"
      continue
    }
    dict set found $name $arrival
  }
  return $found
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# The path ends of one search are freed by the next, so each is read at once.
proc path_ends {direction ports delay} {
  set found {}
  foreach end [find_timing_paths $direction $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
    set clock_path [$end target_clk_path]
    lappend found [list [sta::time_sta_ui [$end slack]] [expr {$clock_path eq "NULL" ? "" : [$clock_path pin]}]]
  }
  return $found
}

proc worst_slack {ends} {
  return [tcl::mathfunc::min {*}[lmap end $ends {lindex $end 0}]]
}

set figures {}
foreach instance $instances {
  set port [string range $instance end end]
  puts "measuring $instance"

  # RECEIVE
  set rx_inputs [get_ports rx${port}_*]
  set setup_ends [path_ends -from $rx_inputs max]
  set hold_ends [path_ends -from $rx_inputs min]
  if {[llength $setup_ends] == 0 || [llength $hold_ends] == 0} {
    problem "no timed path from rx${port}_*"
    continue
  }
  dict set figures $instance rx_hold [worst_slack $hold_ends]
  if {$corner eq "slow"} {
    dict set figures $instance rx_setup [worst_slack $setup_ends]
    set capture_clocks [lsort -unique [lmap end $setup_ends {lindex $end 1}]]
    set capture [latencies $capture_clocks]
    dict set figures $instance rx_flops [dict size $capture]
    lassign [spread [dict values $capture]] insertion skew
    dict set figures $instance rx_insertion $insertion
    dict set figures $instance rx_spread $skew
  }

  # TRANSMIT
  # Each bit's change is placed against the tx_fclk edge at its pin, with the clock path that
  # the bit shares with tx_fclk credited. Late change after the falling edge: T/2 - 300 -
  # setup uncertainty - setup slack. Early change: hold slack - (T/2 - 300 - hold uncertainty).
  set tx_outputs [get_ports tx${port}_*]
  set setup_ends [path_ends -to $tx_outputs max]
  set hold_ends [path_ends -to $tx_outputs min]
  if {[llength $setup_ends] == 0 || [llength $hold_ends] == 0} {
    problem "no timed path to tx${port}_*"
    continue
  }
  dict set figures $instance tx_hold [worst_slack $hold_ends]
  if {$corner eq "slow"} {
    dict set figures $instance tx_setup [worst_slack $setup_ends]
    set half_period [expr {[get_property [get_clocks tx_fclk$port] period] / 2.0}]
    set late_change [expr {$half_period - 300 - 28.3 - [worst_slack $setup_ends]}]
    set early_change [expr {[worst_slack $hold_ends] - ($half_period - 300 - 8)}]
    dict set figures $instance tx_bits [llength $setup_ends]
    dict set figures $instance tx_window [expr {$late_change - $early_change}]
    dict set figures $instance tx_centre_offset [expr {-($late_change + $early_change) / 2.0}]
  }
}

if {$corner eq "slow"} {
  # CORE AND FABRIC CLOCKS
  set core [latencies [all_registers -edge_triggered -clock_pins -clock core_clk]]
  set groups [dict create design [dict values $core] lire_top {}]
  foreach instance $instances {
    dict set groups $instance {}
  }
  dict for {pin latency} $core {
    set owner [lindex [split $pin /] 0]
    dict lappend groups [expr {$owner in $instances ? $owner : "lire_top"}] $latency
  }
  dict for {scope values} $groups {
    if {[llength $values] == 0} {
      problem "no core_clk register in $scope"
      continue
    }
    lassign [spread $values] insertion skew
    dict set figures $scope core_registers [llength $values]
    dict set figures $scope core_insertion $insertion
    dict set figures $scope core_skew $skew
  }

  set fabric [latencies [all_registers -edge_triggered -clock_pins -clock fab_clk]]
  if {[dict size $fabric] == 0} {
    problem "no fab_clk register"
  } else {
    lassign [spread [dict values $fabric]] insertion skew
    dict set figures fabric fab_registers [dict size $fabric]
    dict set figures fabric fab_insertion $insertion
    dict set figures fabric fab_skew $skew
  }
}
stop_if_problems

# JUDGEMENT
# The specification's limits. A slack must not be negative, and the other figures are maxima.
set limits {
  rx_setup 0 rx_hold 0 tx_setup 0 tx_hold 0
  rx_insertion 350 rx_spread 80 tx_window 80
  core_insertion 595 core_skew 100 fab_insertion 350 fab_skew 80
}
set labels {
  rx_setup "receive setup slack" rx_hold "receive hold slack" tx_setup "transmit setup slack"
  tx_hold "transmit hold slack" rx_insertion "rx_fclk insertion" rx_spread "rx_fclk spread"
  tx_window "transmit window" core_insertion "core_clk insertion" core_skew "core_clk skew"
  fab_insertion "fab_clk insertion" fab_skew "fab_clk skew"
}
set misses {}
dict for {scope values} $figures {
  dict for {name value} $values {
    if {![dict exists $limits $name]} continue
    set limit [dict get $limits $name]
    if {[regexp {_(setup|hold)$} $name] ? $value < $limit : $value > $limit} {
      lappend misses [list $scope $name [format "%s at the %s corner: %.1f ps against %s ps" \
        [dict get $labels $name] $corner $value $limit]]
    }
  }
}

# RECORD OF THIS CORNER
set commit [string trim [exec git rev-parse --short HEAD]]
set inputs {}
foreach file [lsort -unique [concat [dict values $netlists] [dict values $parasitics]]] {
  lappend inputs $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M" -gmt 1]
}
set record [dict create corner $corner commit $commit \
  run [clock format $started -format "%Y-%m-%d %H:%M UTC" -gmt 1] \
  seconds [expr {[clock seconds] - $started}] \
  inputs $inputs parasitics $parasitics case $case figures $figures misses $misses]
set channel [open $corner_record w]
puts $channel $record
close $channel

# JSON AND DOCUMENT FROM EVERY CORNER RECORDED
set records {}
foreach name {slow fast} {
  if {[file exists $output/flat_timing_$name.dict]} {
    set channel [open $output/flat_timing_$name.dict]
    dict set records $name [read $channel]
    close $channel
  }
}

proc json_value {value} {
  if {[string is integer -strict $value]} {
    return $value
  }
  if {[string is double -strict $value]} {
    return [format %.2f $value]
  }
  return "\"[string map {\" \\\" \\ \\\\} $value]\""
}

set corner_objects {}
dict for {name entry} $records {
  set scope_objects {}
  dict for {scope values} [dict get $entry figures] {
    set pairs {}
    dict for {key value} $values {
      lappend pairs "\"$key\": [json_value $value]"
    }
    lappend scope_objects "      \"$scope\": {[join $pairs {, }]}"
  }
  set input_pairs {}
  foreach {file date} [dict get $entry inputs] {
    lappend input_pairs "\"$file\": \"$date\""
  }
  set miss_values {}
  foreach miss [dict get $entry misses] {
    lappend miss_values [json_value [join $miss " "]]
  }
  lappend corner_objects [join [list \
    "    \"$name\": \{" \
    "      \"commit\": \"[dict get $entry commit]\", \"run\": \"[dict get $entry run]\", \"seconds\": [dict get $entry seconds]," \
    "      \"inputs\": {[join $input_pairs {, }]}," \
    "      \"misses\": \[[join $miss_values {, }]\]," \
    "      \"figures\": \{" \
    [join $scope_objects ",\n"] \
    "      \}" \
    "    \}"] "\n"]
}
set all_misses {}
dict for {name entry} $records {
  lappend all_misses {*}[dict get $entry misses]
}
set same_inputs [expr {[dict size $records] < 2 || [dict get $records slow inputs] eq [dict get $records fast inputs]}]
set complete [expr {[dict exists $records slow] && [dict exists $records fast] && $same_inputs}]
set channel [open $output/flat_timing.json w]
puts $channel "\{"
puts $channel "  \"script\": \"scripts/flat_timing.tcl\","
puts $channel "  \"limits\": {[join [lmap {key value} $limits {string cat "\"$key\": $value"}] {, }]},"
puts $channel "  \"pass\": [expr {[llength $all_misses] == 0 && $complete ? "true" : "false"}],"
puts $channel "  \"corners\": \{"
puts $channel [join $corner_objects ",\n"]
puts $channel "  \}"
puts $channel "\}"
close $channel

proc cell {entry scope name} {
  if {![dict exists $entry figures $scope $name]} {
    return "not run"
  }
  set value [dict get $entry figures $scope $name]
  return [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]
}

proc figure {scope name} {
  foreach corner {slow fast} {
    if {[dict exists $::records $corner figures $scope $name]} {
      return [cell [dict get $::records $corner] $scope $name]
    }
  }
  return "not run"
}

proc hold_figure {corner scope name} {
  if {![dict exists $::records $corner]} {
    return "not run"
  }
  return [cell [dict get $::records $corner] $scope $name]
}

proc table {title header rows} {
  set lines [list ".. list-table:: $title" "   :header-rows: 1" ""]
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach value $row {
      lappend lines "   [expr {$first ? {*} : { }}] - $value"
      set first 0
    }
  }
  return [join $lines "\n"]
}

set header_lines {}
lappend header_lines ".. Generated by scripts/flat_timing.tcl (make flat-timing), one sta session a corner."
lappend header_lines ".. Do not edit by hand. Inputs and runs:"
dict for {name entry} $records {
  lappend header_lines ".. $name: run [dict get $entry run], [dict get $entry seconds] s, commit [dict get $entry commit]"
  foreach {file date} [dict get $entry inputs] {
    lappend header_lines "..   $file ($date)"
  }
  if {[dict get $entry case] ne ""} {
    lappend header_lines "..   test case [dict get $entry case]"
  }
}

set rx_rows {}
set tx_rows {}
foreach instance $instances {
  lappend rx_rows [list "``$instance``" [figure $instance rx_flops] [figure $instance rx_setup] \
    [hold_figure slow $instance rx_hold] [hold_figure fast $instance rx_hold] \
    [figure $instance rx_insertion] [figure $instance rx_spread]]
  lappend tx_rows [list "``$instance``" [figure $instance tx_bits] [figure $instance tx_setup] \
    [hold_figure slow $instance tx_hold] [hold_figure fast $instance tx_hold] \
    [figure $instance tx_window] [figure $instance tx_centre_offset]]
}
proc scope_label {scope} {
  set names {design "whole design" lire_top "top's own registers" fabric "fab_clk registers"}
  if {[dict exists $names $scope]} {
    return [dict get $names $scope]
  }
  return "``$scope``"
}

set clock_rows {}
foreach scope [concat design lire_top $instances] {
  lappend clock_rows [list [scope_label $scope] [figure $scope core_registers] [figure $scope core_insertion] [figure $scope core_skew]]
}
set fabric_rows [list [list "``fab_clk``" [figure fabric fab_registers] [figure fabric fab_insertion] [figure fabric fab_skew]]]

if {[llength $all_misses] == 0} {
  set verdict "Every figure above meets its limit."
} else {
  set verdict "These figures miss their limits:\n"
  foreach miss $all_misses {
    lassign $miss scope name text
    append verdict "\n* [scope_label $scope], $text"
  }
}
if {![dict exists $records fast] || ![dict exists $records slow]} {
  append verdict "\n\nOnly the [join [dict keys $records] { and }] corner has been run, so the table is incomplete."
} elseif {!$same_inputs} {
  append verdict "\n\nThe two corners were run on different inputs, listed at the head of this file, so the table mixes two layouts."
}

set channel [open $document w]
puts $channel [join $header_lines "\n"]
puts $channel "
Port budgets in place
=====================

The four copies of ``lire_port`` (``u_port0`` to ``u_port3``) are timed flat
inside ``lire_top``. We link both levels' routed netlists, read the top's
parasitics and each copy's own, and apply the top's functional constraints
with propagated clocks. Setup, the windows and the clock trees are measured at
the slow corner (SS, 0.63 V, 100 C), and hold at the slow and the fast corner
(FF). The memories have a typical view only, so paths through them are
estimates. All figures are in picoseconds, and the limits are the
specification's.

Receive
-------

The receive data changes 110 to 470 ps after each rising edge of
``rx_fclk\[p\]`` at its pin. Insertion is counted from the edge at the
``rx_fclk\[p\]`` pin to the capture flops, which are the registers that the
``rx{p}_*`` pins reach, and measured as for the clock trees below.

[table {Receive interface per instance} {Instance {Capture flops} {Setup slack} {Hold slack, SS} {Hold slack, FF} {Insertion (at most 350)} {Spread (at most 80)}} $rx_rows]

Transmit
--------

The output delays are +300 and -300 ps against the ``tx_fclk\[p\]`` pin. Each
bit's change is placed against the falling edge of ``tx_fclk\[p\]`` at its pin,
with the clock path that the bit shares with ``tx_fclk\[p\]`` credited, so its
latest change is 142.2 ps less the setup slack and its earliest change is the
hold slack less 162.5 ps. The window runs from the earliest change of any bit
to the latest, both edges included. The offset is the time from the centre of
the data eye to the rising edge of ``tx_fclk\[p\]``, positive when the edge is
late.

[table {Transmit interface per instance} {Instance {Bits} {Setup slack} {Hold slack, SS} {Hold slack, FF} {Window (at most 80)} {Clock from eye centre}} $tx_rows]

Clock trees
-----------

A register's latency is the late arrival of the rising edge at its clock pin,
counted from the clock's edge at its source pin, so it includes the time that
the modelled driver (BUFx4) takes to switch the pin's own load. Insertion is
the largest latency and skew the largest less the smallest, over the registers
named in each row.

[table {core_clk} {Registers {Count} {Insertion (at most 595)} {Skew (at most 100)}} $clock_rows]

[table {fab_clk} {Clock {Registers} {Insertion (at most 350)} {Skew (at most 80)}} $fabric_rows]

Result
------

$verdict"
close $channel

# REPORT
puts "flat timing, $corner corner, [expr {[clock seconds] - $started}] s"
dict for {scope values} $figures {
  dict for {name value} $values {
    puts [format "  %-10s %-18s %10s" $scope $name [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]]
  }
}
foreach miss $misses {
  lassign $miss scope name text
  puts "MISS $scope $name: $text"
}
if {[llength $misses] > 0} {
  puts "FLAT TIMING FAIL: [llength $misses] figures miss their limits at the $corner corner"
  exit 1
}
puts "FLAT TIMING PASS at the $corner corner"
exit 0
