set script_title "FLAT TIMING"
set record_prefix flat_timing
source scripts/flat_design.tcl
set document [setting FLAT_DOC doc/port_budgets.rst]
set runs [setting FLAT_RUNS "the build folder's databases"]
set code [dict get $corner_codes $corner]

# CLOCK TREES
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

proc clock_figures {scope prefix values} {
  if {[llength $values] == 0} {
    problem "no ${prefix} register in $scope"
    return
  }
  lassign [spread $values] insertion skew
  dict set ::figures $scope ${prefix}_registers [llength $values]
  dict set ::figures $scope ${prefix}_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set ::figures $scope ${prefix}_insertion $insertion
  dict set ::figures $scope ${prefix}_skew $skew
}

# TRANSMIT PATHS
# One row per output bit: slack, launch flop, its clock arrival, the arrival at
# its output pin and at the port, and the forwarded clock's latency, all from the
# bit's worst path. A pin's arrival is read only after every path end, because
# that query may free the path ends of the search.
proc transmit_paths {ports delay} {
  set paths {}
  foreach end [find_timing_paths -to $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    set clock_delay [sta::time_sta_ui [$end target_clk_delay]]
    set points [get_property $end points]
    set start_pin [get_property [lindex $points 0] pin]
    lappend paths [list $slack [get_full_name [$start_pin instance]] \
      [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] $clock_delay \
      [get_full_name [get_property [lindex $points end] pin]]]
  }
  set clock_arrival [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
  set rows {}
  foreach path $paths {
    lassign $path slack flop output_arrival pin_arrival clock_delay pin_name
    set clock_pin [sta::find_pin $flop/CLK]
    if {$clock_pin eq "NULL"} {
      problem "the transmit path to $pin_name starts at $flop, which has no CLK pin"
      continue
    }
    lappend rows [list $slack $flop [get_property $clock_pin $clock_arrival] $output_arrival $pin_arrival $clock_delay $pin_name]
  }
  return $rows
}

proc column {rows index} {
  return [lmap row $rows {lindex $row $index}]
}

proc range_of {values} {
  set sorted [lsort -real $values]
  return [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# Worst slack of the paths through a set of pins, or "" when none is timed.
proc slack_through {pins delay} {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc record_slack {scope name value what} {
  if {$value eq ""} {
    problem "no timed path $what"
  } else {
    dict set ::figures $scope $name $value
  }
}

set figures {}
set report_args {}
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
  dict set figures $instance rx_setup [worst_slack $setup_ends]
  dict set figures $instance rx_hold [worst_slack $hold_ends]
  dict set report_args $instance rx_setup [list -from $rx_inputs -path_delay max]
  dict set report_args $instance rx_hold [list -from $rx_inputs -path_delay min]
  set capture_clocks [lsort -unique [lmap end $setup_ends {lindex $end 1}]]
  set capture [latencies $capture_clocks]
  dict set figures $instance rx_flops [dict size $capture]
  lassign [spread [dict values $capture]] insertion skew
  dict set figures $instance rx_insertion $insertion
  dict set figures $instance rx_spread $skew
  clock_figures $instance rx_tree [dict values [latencies [all_registers -edge_triggered -clock_pins -clock rx_fclk$port]]]

  # TRANSMIT
  # Each bit's change is placed against the tx_fclk edge at its pin, with the clock path that
  # the bit shares with tx_fclk credited. Late change after the falling edge: T/2 - 300 -
  # setup uncertainty - setup slack. Early change: hold slack - (T/2 - 300 - hold uncertainty).
  set tx_outputs [get_ports tx${port}_*]
  set late [transmit_paths $tx_outputs max]
  set early [transmit_paths $tx_outputs min]
  if {[llength $late] == 0 || [llength $early] == 0} {
    problem "no timed path to tx${port}_*"
    continue
  }
  set setup_slack [tcl::mathfunc::min {*}[column $late 0]]
  set hold_slack [tcl::mathfunc::min {*}[column $early 0]]
  dict set figures $instance tx_setup $setup_slack
  dict set figures $instance tx_hold $hold_slack
  dict set report_args $instance tx_setup [list -to $tx_outputs -path_delay max]
  dict set report_args $instance tx_hold [list -to $tx_outputs -path_delay min]
  set half_period [expr {[get_property [get_clocks tx_fclk$port] period] / 2.0}]
  set late_change [expr {$half_period - 300 - 28.3 - $setup_slack}]
  set early_change [expr {$hold_slack - ($half_period - 300 - 8)}]
  set window [expr {$late_change - $early_change}]
  dict set figures $instance tx_bits [llength $late]
  dict set figures $instance tx_window $window
  dict set figures $instance tx_centre_offset [expr {-($late_change + $early_change) / 2.0}]
  dict set figures $instance tx_fclk_insertion [tcl::mathfunc::max {*}[column $late 5]]

  # TRANSMIT WINDOW PARTS
  # Measured on the late paths, where the launch edge is the same for every bit: the launch
  # flops' clock arrival, their clock-to-output delay, and the path from the flop to the pin.
  # What the three leave of the window is the gap between early and late delays (derates
  # and the credited common clock path).
  set launch {}
  foreach row $late {
    lassign $row slack flop clock_arrival output_arrival pin_arrival
    dict set launch $flop [list $clock_arrival [expr {$output_arrival - $clock_arrival}]]
  }
  dict set figures $instance tx_launch_flops [dict size $launch]
  dict set figures $instance tx_launch_skew [range_of [lmap entry [dict values $launch] {lindex $entry 0}]]
  dict set figures $instance tx_clock_to_output_spread [range_of [lmap entry [dict values $launch] {lindex $entry 1}]]
  dict set figures $instance tx_output_path_spread [range_of [lmap row $late {expr {[lindex $row 4] - [lindex $row 3]}}]]
  dict set figures $instance tx_late_spread [range_of [column $late 4]]
  dict set figures $instance tx_early_spread [range_of [column $early 4]]

  # The window of each bit by itself, from its own late and early change. The
  # whole window is at least the largest of these, and at most that plus the
  # smaller of the two arrival spreads.
  set early_by_pin {}
  foreach row $early {
    dict set early_by_pin [lindex $row 6] [lindex $row 0]
  }
  set bit_windows {}
  foreach row $late {
    set pin_name [lindex $row 6]
    if {[dict exists $early_by_pin $pin_name]} {
      dict set bit_windows $pin_name [expr {($half_period - 300 - 28.3 - [lindex $row 0]) - ([dict get $early_by_pin $pin_name] - ($half_period - 300 - 8))}]
    }
  }
  set ranked [lsort -real -stride 2 -index 1 $bit_windows]
  dict set figures $instance tx_bit_window [lindex $ranked end]
  puts "$instance one-bit windows [format %.1f [lindex $ranked 1]] ps at [lindex $ranked 0] to [format %.1f [lindex $ranked end]] ps at [lindex $ranked end-1]"

  # PARTITION NORTH PINS
  # Every pin of the partition except the south interfaces with the receive reset, the clocks
  # and the scan controls, which is the set that the partition's north budget covers.
  set north_inputs {}
  set north_outputs {}
  foreach pin [get_pins $instance/*] {
    set name [string range [get_full_name $pin] [string length $instance/] end]
    if {[regexp {^(rx_|tx_|core_clk|scan_clk|scan_en|scan_mode|scan_in)} $name]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend north_inputs $pin
    } else {
      lappend north_outputs $pin
    }
  }
  foreach {direction pins} [list in $north_inputs out $north_outputs] {
    if {[llength $pins] == 0} {
      problem "$instance has no north $direction pin"
      continue
    }
    record_slack $instance north_${direction}_setup [slack_through $pins max] "through the north ${direction}puts of $instance"
    record_slack $instance north_${direction}_hold [slack_through $pins min] "through the north ${direction}puts of $instance"
    dict set report_args $instance north_${direction}_setup [list -through $pins -path_delay max]
    dict set report_args $instance north_${direction}_hold [list -through $pins -path_delay min]
  }
}

# REGISTER AND FABRIC INTERFACES
set axi_inputs {}
set axi_outputs {}
foreach axi_port [get_ports s_axi_*] {
  if {[get_property $axi_port direction] eq "input"} {
    lappend axi_inputs $axi_port
  } else {
    lappend axi_outputs $axi_port
  }
}
foreach {name direction ports} [list axi_in -from $axi_inputs axi_out -to $axi_outputs \
    fab_in -from [get_ports fab_in*] fab_out -to [get_ports fab_out*]] {
  record_slack interfaces ${name}_setup [port_slack $direction $ports max] "for $name"
  record_slack interfaces ${name}_hold [port_slack $direction $ports min] "for $name"
  dict set report_args interfaces ${name}_setup [list $direction $ports -path_delay max]
  dict set report_args interfaces ${name}_hold [list $direction $ports -path_delay min]
}

# CORE, REGISTER AND FABRIC CLOCKS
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
  clock_figures $scope core $values
}
clock_figures clocks cfg [dict values [latencies [all_registers -edge_triggered -clock_pins -clock cfg_clk]]]
clock_figures clocks fab [dict values [latencies [all_registers -edge_triggered -clock_pins -clock fab_clk]]]
stop_if_problems

# JUDGEMENT
# The specification's limits. A slack must not be negative, the centring offset
# is a tolerance on both sides, and the other figures are maxima.
# Receive and transmit hold at every corner, and the clock tree targets at SS.
set limits {
  rx_setup 0 rx_hold 0 tx_setup 0 tx_hold 0
  north_in_setup 0 north_in_hold 0 north_out_setup 0 north_out_hold 0
  axi_in_setup 0 axi_in_hold 0 axi_out_setup 0 axi_out_hold 0
  fab_in_setup 0 fab_in_hold 0 fab_out_setup 0 fab_out_hold 0
  rx_insertion 350 rx_spread 80 tx_window 80 tx_centre_offset 10
  core_insertion 595 core_skew 100 fab_insertion 350 fab_skew 80
}
set slow_only {core_insertion core_skew fab_insertion fab_skew}
set labels {
  rx_setup "receive setup slack" rx_hold "receive hold slack" tx_setup "transmit setup slack"
  tx_hold "transmit hold slack" rx_insertion "rx_fclk insertion" rx_spread "rx_fclk spread"
  tx_window "transmit window" tx_centre_offset "tx_fclk offset from the eye centre" core_insertion "core_clk insertion" core_skew "core_clk skew"
  fab_insertion "fab_clk insertion" fab_skew "fab_clk skew"
  north_in_setup "north input setup slack" north_in_hold "north input hold slack"
  north_out_setup "north output setup slack" north_out_hold "north output hold slack"
  axi_in_setup "AXI4-Lite input setup slack" axi_in_hold "AXI4-Lite input hold slack"
  axi_out_setup "AXI4-Lite output setup slack" axi_out_hold "AXI4-Lite output hold slack"
  fab_in_setup "fabric input setup slack" fab_in_hold "fabric input hold slack"
  fab_out_setup "fabric output setup slack" fab_out_hold "fabric output hold slack"
}
set misses {}
dict for {scope values} $figures {
  dict for {name value} $values {
    if {![dict exists $limits $name]} continue
    if {$name in $slow_only && $corner ne "slow"} continue
    set limit [dict get $limits $name]
    # The forwarded clock's offset from the eye centre is a tolerance on
    # both sides (specification, transmit budget).
    if {$name eq "tx_centre_offset"} {
      if {abs($value) > $limit} {
        lappend misses [list $scope $name [format "%s at %s: %+.1f ps against +/-%s ps" \
          [dict get $labels $name] $code $value $limit]]
      }
      continue
    }
    if {[regexp {_(setup|hold)$} $name] ? $value < $limit : $value > $limit} {
      lappend misses [list $scope $name [format "%s at %s: %.1f ps against %s ps" \
        [dict get $labels $name] $code $value $limit]]
    }
  }
}

# The worst path of every slack that misses goes to the log.
foreach miss $misses {
  lassign $miss scope name
  if {[dict exists $report_args $scope $name]} {
    puts "worst path of $scope $name:"
    report_checks {*}[dict get $report_args $scope $name] -format full_clock_expanded -digits 1
  }
}

# RECORD OF THIS CORNER
set inputs {}
foreach file [lsort -unique [concat [dict values $netlists] [dict values $parasitics]]] {
  lappend inputs $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M" -gmt 1]
}
set record [dict create corner $corner commit [source_commit] \
  run [clock format $started -format "%Y-%m-%d %H:%M UTC" -gmt 1] \
  seconds [expr {[clock seconds] - $started}] \
  inputs $inputs parasitics $parasitics case $case figures $figures misses $misses]
set channel [open $corner_record w]
puts $channel $record
close $channel

# JSON AND DOCUMENT FROM EVERY CORNER RECORDED
set corner_order {slow typical fast}
set records {}
foreach name $corner_order {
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
set input_sets [lsort -unique [lmap {name entry} $records {dict get $entry inputs}]]
set same_inputs [expr {[llength $input_sets] <= 1}]
set complete [expr {[dict size $records] == [llength $corner_order] && $same_inputs}]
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

proc figure {corner scope name} {
  if {![dict exists $::records $corner figures $scope $name]} {
    return "not run"
  }
  set value [dict get $::records $corner figures $scope $name]
  return [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]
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

# One row for each scope and corner, with the figures named.
proc corner_rows {scopes label names} {
  set rows {}
  foreach scope $scopes {
    foreach corner $::corner_order {
      set row [list [$label $scope] [dict get $::corner_codes $corner]]
      foreach name $names {
        lappend row [figure $corner $scope $name]
      }
      lappend rows $row
    }
  }
  return $rows
}

proc scope_label {scope} {
  set names {design "whole design" lire_top "top's own registers" interfaces "top-level ports" clocks "clock trees"}
  if {[dict exists $names $scope]} {
    return [dict get $names $scope]
  }
  return "``$scope``"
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

set rx_table [table {Receive interface per instance} \
  {Instance Corner {Capture flops} {Setup slack} {Hold slack} {Insertion (at most 350)} {Spread (at most 80)}} \
  [corner_rows $instances scope_label {rx_flops rx_setup rx_hold rx_insertion rx_spread}]]
set tx_table [table {Transmit interface per instance} \
  {Instance Corner Bits {Setup slack} {Hold slack} {Window (at most 80)} {Clock from eye centre}} \
  [corner_rows $instances scope_label {tx_bits tx_setup tx_hold tx_window tx_centre_offset}]]
set parts_table [table {Transmit window parts per instance} \
  {Instance Corner {Launch flops} {Launch clock skew} {Clock-to-output spread} {Output path spread} {Late arrival spread} {Early arrival spread} {Largest one-bit window} {Window}} \
  [corner_rows $instances scope_label {tx_launch_flops tx_launch_skew tx_clock_to_output_spread tx_output_path_spread tx_late_spread tx_early_spread tx_bit_window tx_window}]]

proc interface_label {name} {
  return [dict get {axi_in "AXI4-Lite inputs" axi_out "AXI4-Lite outputs" fab_in "``fab_in``" fab_out "``fab_out``"} $name]
}
set interface_rows {}
foreach name {axi_in axi_out fab_in fab_out} {
  foreach corner $corner_order {
    lappend interface_rows [list [interface_label $name] [dict get $corner_codes $corner] \
      [figure $corner interfaces ${name}_setup] [figure $corner interfaces ${name}_hold]]
  }
}
set interface_table [table {Register and fabric ports} {Ports Corner {Setup slack} {Hold slack}} $interface_rows]
set north_table [table {Partition north pins in place} \
  {Instance Corner {Inputs, setup slack} {Inputs, hold slack} {Outputs, setup slack} {Outputs, hold slack}} \
  [corner_rows $instances scope_label {north_in_setup north_in_hold north_out_setup north_out_hold}]]

set core_table [table {core_clk} {Registers Corner Count Mean {Insertion (at most 595 at SS)} {Skew (at most 100 at SS)}} \
  [corner_rows [concat design lire_top $instances] scope_label {core_registers core_mean core_insertion core_skew}]]
set other_rows {}
foreach {clock prefix} {cfg_clk cfg fab_clk fab} {
  foreach corner $corner_order {
    lappend other_rows [list "``$clock``" [dict get $corner_codes $corner] [figure $corner clocks ${prefix}_registers] \
      [figure $corner clocks ${prefix}_mean] [figure $corner clocks ${prefix}_insertion] [figure $corner clocks ${prefix}_skew]]
  }
}
foreach instance $instances {
  set port [string range $instance end end]
  foreach corner $corner_order {
    lappend other_rows [list "``rx_fclk$port``, every register" [dict get $corner_codes $corner] \
      [figure $corner $instance rx_tree_registers] [figure $corner $instance rx_tree_mean] \
      [figure $corner $instance rx_tree_insertion] [figure $corner $instance rx_tree_skew]]
  }
}
foreach instance $instances {
  set port [string range $instance end end]
  foreach corner $corner_order {
    lappend other_rows [list "``tx_fclk$port``, at its pin" [dict get $corner_codes $corner] "none" "" \
      [figure $corner $instance tx_fclk_insertion] ""]
  }
}
set other_table [table {Other clocks} {Clock Corner Registers Mean Insertion Skew} $other_rows]

if {[llength $all_misses] == 0} {
  set verdict "Every figure above meets its limit."
} else {
  set verdict "These figures miss their limits:\n"
  foreach miss $all_misses {
    lassign $miss scope name text
    append verdict "\n* [scope_label $scope], $text"
  }
}
set missing {}
foreach name $corner_order {
  if {![dict exists $records $name]} {
    lappend missing [dict get $corner_codes $name]
  }
}
if {[llength $missing] > 0} {
  append verdict "\n\nThe [join $missing { and }] corner has not been run, so the table is incomplete."
} elseif {!$same_inputs} {
  append verdict "\n\nThe corners were run on different inputs, listed at the head of this file, so the table mixes layouts."
}

set channel [open $document w]
puts $channel [join $header_lines "\n"]
puts $channel "
Port budgets in place
=====================

The four copies of ``lire_port`` (``u_port0`` to ``u_port3``) are timed flat
inside ``lire_top``, here for run $runs. We link both levels'
routed netlists, read the top's parasitics and each copy's own, and apply the
top's functional constraints with propagated clocks and their 5% derates.
Each corner (SS at 0.63 V and 100 C, TT, FF) is loaded alone in its own
session. Setup and hold are judged
at every corner, and the clock tree targets at SS, where the specification
sets them. The memories have a typical view only, so paths through them are
estimates. All figures are in picoseconds, and the limits are the
specification's.

Receive
-------

The receive data changes 110 to 470 ps after each rising edge of
``rx_fclk\[p\]`` at its pin. Insertion is counted from the edge at the
``rx_fclk\[p\]`` pin to the capture flops, which are the registers that the
``rx{p}_*`` pins reach, and measured as for the clock trees below.

$rx_table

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

$tx_table

The window is taken apart on the late paths, where every bit starts from the
same launch edge. The launch clock skew is the spread of the clock arrival
at the launch flops, the clock-to-output spread that of their clock-to-output
delays (which differ with their loads), and the output path spread that of
the delay from each flop's output to its pin. The late and early arrival
spreads are the spreads at the pins on the late and the early paths. A bit's
own window runs from its earliest to its latest change. It is not zero,
because the latest change is timed with late delays and the earliest with
early ones, often for opposite transitions, and because the data leaves on
the rising edge of ``core_clk`` while ``tx_fclk\[p\]`` is made from its
falling edge, so below their common clock path neither the derates nor the
rise and fall difference cancel. The whole window is at least the largest
one-bit window and at most that plus the smaller of the two arrival spreads.

$parts_table

Register, fabric and partition ports
------------------------------------

The AXI4-Lite and fabric ports are timed against the mean register arrival
of ``cfg_clk`` and ``fab_clk`` with 940 and 450 ps outside. A partition's
north pins are crossed by a path from a register on one side of the boundary
to a register on the other, so in place the whole path is timed and each
side's half-period budget is no longer needed. The table gives the worst
path through each instance's north inputs and through its north outputs.

$interface_table

$north_table

Clock trees
-----------

A register's latency is the late arrival of the rising edge at its clock pin,
counted from the clock's edge at its source pin, so it includes the time that
the modelled driver (BUFx4) takes to switch the pin's own load. Insertion is
the largest latency and skew the largest less the smallest, over the
registers named in each row. The register and fabric ports count their
budgets from the register nearest the mean. The insertion of ``tx_fclk\[p\]`` is the latency of its
capture edge at the pin, from ``core_clk`` at its source. ``scan_clk`` runs
only in shift mode, which this table does not time.

$core_table

$other_table

Result
------

$verdict"
close $channel

# REPORT
puts "flat timing, $code corner, [expr {[clock seconds] - $started}] s"
dict for {scope values} $figures {
  dict for {name value} $values {
    puts [format "  %-10s %-26s %10s" $scope $name [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]]
  }
}
foreach miss $misses {
  lassign $miss scope name text
  puts "MISS $scope $name: $text"
}
if {[llength $misses] > 0} {
  puts "FLAT TIMING FAIL: [llength $misses] figures miss their limits at $code"
  exit 1
}
puts "FLAT TIMING PASS at $code"
exit 0
