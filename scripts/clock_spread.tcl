# The latency of every register of one clock at one corner, grouped by the
# branch that feeds it (the first cell below the clock's select), with each
# branch's count, earliest, mean and latest arrival, the clock's spread
# (latest less earliest) and the five earliest and latest registers. It
# reads the latency as the flat timing does: the late rising arrival at the
# register's clock pin. An analysis for run records, not a check.
# Parasitics: PROBE_SPEF names an extraction; without it the placement
# estimate with the clock wires at M5's resistance, as the tree stage reads
# them. Run from the repository:
#
#   LEVEL=lire_top BUILD_DIR=build/lire_top SDC=constraints/lire_top.sdc \
#   PROBE_DB=build/lire_top/route_placed.odb PROBE_CLOCK=fab_clk \
#   openroad -no_init -no_splash -exit scripts/clock_spread.tcl
set corner [expr {[info exists ::env(PROBE_CORNER)] ? $::env(PROBE_CORNER) : "slow"}]
set corners [list $corner]
set ::clock_tree_built 1
set input $::env(PROBE_DB)
set stage none
source flow/load.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_SPEF)]} {
  read_spef $::env(PROBE_SPEF)
  set source "extraction $::env(PROBE_SPEF)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement estimate"
}
set clock $::env(PROBE_CLOCK)
set block [ord::get_db_block]

# The first cell below a select (an instance named *clock_select) on the
# way from a register's clock pin up to the clock's source, and the select.
proc branch_of {inst} {
  set below ""
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "(port)" $below]
    }
    if {[string match *clock_select [$driver getName]]} {
      return [list [$driver getName] $below]
    }
    if {![string match trunk_delay_* [$driver getName]] && ![string match branch_feed_* [$driver getName]]} {
      set below [$driver getName]
    }
    set input [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
    if {$input eq "NULL"} {
      return [list "(gate [$driver getName])" $below]
    }
    set net [$input getNet]
  }
}

set pins [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]]
if {[llength $pins] == 0} {
  utl::error FLW 258 "no register of $clock found on $input"
}
set rows {}
set branches [dict create]
foreach pin $pins {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  set branch [join [branch_of $inst] " / "]
  dict lappend branches $branch $arrival
  lappend rows [list $arrival [$inst getName] $branch]
}
if {[llength $rows] == 0} {
  utl::error FLW 259 "no register clock pin of $clock found on $input"
}
set rows [lsort -real -index 0 $rows]
puts [format "SPREAD %s at %s on %s: %d registers, %.1f to %.1f ps, spread %.1f ps" $clock $corner $source \
  [llength $rows] [lindex $rows 0 0] [lindex $rows end 0] [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]]
dict for {branch times} $branches {
  set sorted [lsort -real $times]
  puts [format "BRANCH %s: %d registers, %.1f / %.1f / %.1f ps" $branch [llength $times] \
    [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted end]]
}
foreach row [lrange $rows 0 4] {
  puts [format "EARLY %.1f ps %s (%s)" {*}$row]
}
foreach row [lrange $rows end-4 end] {
  puts [format "LATE %.1f ps %s (%s)" {*}$row]
}
