# The reach of a top's clock leaves on a placed database, at TT on the
# placement estimate with the clock wires at M5's resistance, as the tree
# stage reads them: the clock pins of registers, latches and clock gates
# furthest from the cell that drives them, the count beyond 25 and 30 um,
# and the worst clock-pin slews. An analysis for run records, not a check.
# Run from the repository:
#
#   LEVEL=lire_top BUILD_DIR=build/lire_top SDC=constraints/lire_top.sdc \
#   PROBE_DB=build/lire_top/cts.odb openroad -no_init -no_splash -exit scripts/tree_reach.tcl
set corners {typical}
set ::clock_tree_built 1
set input $::env(PROBE_DB)
set stage none
source flow/load.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set distances {}
set sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set dbox [[$driver getInst] getBBox]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
      continue
    }
    incr sinks
    set pbox [$iterm getBBox]
    set distance [expr {(abs(([$dbox xMin] + [$dbox xMax]) / 2 - ([$pbox xMin] + [$pbox xMax]) / 2)
      + abs(([$dbox yMin] + [$dbox yMax]) / 2 - ([$pbox yMin] + [$pbox yMax]) / 2)) / double($dbu)}]
    lappend distances [list $distance [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$driver getInst] getName]]
  }
}
if {$sinks == 0} {
  utl::error FLW 256 "no clock pin of a register, latch or clock gate found on $input"
}
set distances [lsort -real -decreasing -index 0 $distances]
set over25 [llength [lmap item $distances {if {[lindex $item 0] > 25} {set item} else continue}]]
set over30 [llength [lmap item $distances {if {[lindex $item 0] > 30} {set item} else continue}]]
puts [format "REACH %d clock pins, %d beyond 25 um, %d beyond 30 um of their driver" $sinks $over25 $over30]
foreach item [lrange $distances 0 9] {
  puts [format "REACH %.1f um %s from %s" {*}$item]
}

set slews {}
foreach item $distances {
  set pin [get_pins -quiet [lindex $item 1]]
  if {$pin eq ""} {
    utl::error FLW 257 "no timing pin [lindex $item 1]"
  }
  lappend slews [list [get_property $pin slew_max] [lindex $item 1]]
}
set slews [lsort -real -decreasing -index 0 $slews]
foreach item [lrange $slews 0 9] {
  puts [format "SLEW %.1f ps at %s (TT, placement estimate)" {*}$item]
}
