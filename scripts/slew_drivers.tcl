# DRIVERS OF SLEW MISSES, FOR THE NEXT TREE STAGE
# Reads the max_slew reports of a routed level's sign-off, finds the driver
# of each net that holds a pin over the limit, and tries that driver's larger
# sizes of the same cell and flavour on the routed database with the flow's
# extraction at the slow corner. The first size whose loads all read at most
# (1 - margin) of their limit is chosen; where none does, the smallest within
# 0.02 of the best ratio of slew to limit that any size reached. The
# list is written as Tcl for flow/lire_top/cts/driver_sizes.tcl, which sizes
# those cells before the tree is built on the same placement.
#
# Environment: SLEW_REPORTS (max_slew.rpt files of the sign-off), SLEW_DB and
# SLEW_SPEF (the routed database and its extraction), SLEW_OUT (the list),
# SLEW_RUN (the run named in the list), SLEW_MARGIN (percent, default 20),
# SLEW_KEEP (the list that the routed run was built with, carried over).
set corners {slow}
set ::clock_tree_built 1
set input $::env(SLEW_DB)
set stage none
source flow/load.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)
set margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 20}]

# VIOLATING PINS
# A report line of a pin over its limit reads: pin, limit, slew, slack,
# (VIOLATED). Any other line that ends in (VIOLATED) stops the script.
set limits [dict create]
foreach report $::env(SLEW_REPORTS) {
  if {![file readable $report]} {
    utl::error FLW 160 "cannot read $report"
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![string match *(VIOLATED)* $line]} {
      continue
    }
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
      utl::error FLW 161 "unparsed line in $report: $line"
    }
    lassign $line pin limit
    dict set limits $pin $limit
  }
  close $file
}

# DRIVERS
proc family_sizes {master} {
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> stem size fast flavour]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells */${stem}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $stem]x(\\d+)(f?)_ASAP7_75t_$flavour\$" $name -> other other_fast]
        && [dont_use_cell $name] == 0} {
      lappend sizes [list [expr {$other + ($other_fast eq "f" ? 0.5 : 0)}] $name]
    }
  }
  return [lmap item [lsort -real -index 0 $sizes] {lindex $item 1}]
}
proc dont_use_cell {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc worst_ratio {net limits} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : 0.32}]
    set slew [expr {[get_property [get_pins $name] slew_max] / 1000.0}]
    set worst [expr {max($worst, $slew / $limit)}]
  }
  return $worst
}

set chosen {}
set nets [dict create]
dict for {pin limit} $limits {
  set slash [string last / $pin]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    utl::error FLW 162 "no cell for $pin in $input"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {$net ne "NULL"} {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isDoNotTouch]} {
    utl::warn FLW 163 "$name has no driver that may be sized"
    continue
  }
  set master [[$driver getMaster] getName]
  set sizes [family_sizes $master]
  set larger [lrange $sizes [expr {[lsearch $sizes $master] + 1}] end]
  set before [worst_ratio $net $limits]
  if {[llength $larger] == 0} {
    utl::warn FLW 164 "$name: $master has no larger size"
    continue
  }
  # The nets into the driver are judged too, since a larger cell loads them.
  set judged [list $net]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend judged [$iterm getNet]
    }
  }
  set ratios {}
  set pick ""
  foreach cell $larger {
    replace_cell [get_cells [string map {\\ {}} [$driver getName]]] $cell
    set ratio [tcl::mathfunc::max {*}[lmap judged_net $judged {worst_ratio $judged_net $limits}]]
    lappend ratios $cell $ratio
    if {$ratio <= 1.0 - $margin / 100.0} {
      set pick $cell
      break
    }
  }
  # Where no size meets the margin, the wire sets the slew: the smallest size
  # within 0.02 of the best ratio is taken, not the largest.
  if {$pick eq ""} {
    set best [tcl::mathfunc::min {*}[dict values $ratios]]
    foreach {cell ratio} $ratios {
      if {$ratio <= $best + 0.02} {
        set pick $cell
        break
      }
    }
  }
  replace_cell [get_cells [string map {\\ {}} [$driver getName]]] $pick
  set after [tcl::mathfunc::max {*}[lmap judged_net $judged {worst_ratio $judged_net $limits}]]
  lappend chosen [list [$driver getName] $master $pick $before $after]
  utl::info FLW 165 [format "%s: %s to %s, worst load at %.2f of its limit before, %.2f after" \
    [$driver getName] $master $pick $before $after]
}

# CARRIED OVER
# The routed database already holds the sizes of the list that it was built
# with, so a driver listed there is judged here from its larger size, and a
# driver that is no longer over is not found at all. The earlier list's
# entries are kept: a driver chosen again keeps the earlier list's first size
# with the new choice, and the others stay as they were listed.
set kept 0
if {[info exists ::env(SLEW_KEEP)] && $::env(SLEW_KEEP) ne ""} {
  if {![file readable $::env(SLEW_KEEP)]} {
    utl::error FLW 249 "cannot read $::env(SLEW_KEEP)"
  }
  set driver_sizes {}
  source $::env(SLEW_KEEP)
  set earlier [dict create]
  foreach item $driver_sizes {
    if {[llength $item] != 5} {
      utl::error FLW 250 "unparsed entry in $::env(SLEW_KEEP): $item"
    }
    dict set earlier [lindex $item 0] $item
  }
  set merged {}
  foreach item $chosen {
    lassign $item name master pick before after
    if {[dict exists $earlier $name]} {
      set master [lindex [dict get $earlier $name] 1]
      dict unset earlier $name
    }
    lappend merged [list $name $master $pick $before $after]
  }
  dict for {name item} $earlier {
    lappend merged $item
    incr kept
  }
  set chosen $merged
}

set file [open $::env(SLEW_OUT) w]
puts $file "# Generated by scripts/slew_drivers.tcl from the sign-off slew reports of"
puts $file "# $::env(SLEW_RUN): each driver of a net over the slew limit, and the size that"
puts $file "# brought its loads to [expr {100 - $margin}]% of the limit or less on that run's"
puts $file "# routed database (where none did, the smallest within 0.02 of the best)."
if {$kept > 0} {
  puts $file "# The last $kept entries are carried over from the list that the run was built with."
}
puts $file "# Not edited by hand."
puts $file "set driver_sizes {"
foreach item $chosen {
  lassign $item name master pick before after
  puts $file [format "  {%s %s %s %.2f %.2f}" [list $name] $master $pick $before $after]
}
puts $file "}"
close $file
utl::info FLW 166 "[llength $chosen] drivers of [dict size $nets] nets written to $::env(SLEW_OUT), $kept of them carried over"
