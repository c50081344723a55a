proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# TARGETS OF THE SPECIFICATION
# The floorplan check holds the starting figure to the same band, from 2 points
# under the target to 1 point over it.
set targets {
  lire_port {utilisation 58}
  lire_top {utilisation 52}
}
set slvt_limit 25.0   ;# percent of cells, at each level and over the whole design

set output [setting TARGETS_OUT build/flat]
file mkdir $output
set problems {}
set misses {}
proc check {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "MISS $name: $detail"
    lappend ::misses "$name: $detail"
  }
}

# DATABASES
# Each level is read into a database of its own, so both stay open at once.
set blocks {}
foreach {level folder} [list lire_port [setting PORT_DIR build/lire_port] lire_top [setting TOP_DIR build/lire_top]] {
  set file $folder/final.odb
  if {![file readable $file]} {
    lappend problems "cannot read $file"
    continue
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  dict set blocks $level [[$database getChip] getBlock]
  dict set inputs $level $file
}

# A test case may change the databases in memory before they are measured.
set case [setting TARGETS_CASE ""]
if {$case ne ""} {
  source $case
}

set figures {}
dict for {level block} $blocks {
  # STARTING UTILISATION
  # The floorplan stage records the figure. The one computed here from the
  # final database counts the clock tree and repair cells too, so it is only
  # reported.
  set target [dict get $targets $level utilisation]
  set property [odb::dbDoubleProperty_find $block starting_utilisation]
  if {$property eq "NULL"} {
    lappend problems "$level has no starting_utilisation property"
  } else {
    set starting [$property getValue]
    dict set figures $level starting_utilisation $starting
    check [expr {$starting >= $target - 2.0 && $starting <= $target + 1.0}] "$level starting utilisation" \
      [format "%.1f%% against %d%%" $starting $target]
  }

  # CELLS BY THRESHOLD
  # Taps, ties, fill, decap, memories and partitions are left out of the count.
  set area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(FILLER|DECAP)} $name]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|TIE|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set final [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  dict set figures $level final_utilisation $final
  puts [format "INFO %s final utilisation: %.1f%% of %.0f um2 of core" $level $final \
    [expr {[$core dx] * double([$core dy]) / 1e6}]]
  if {$cells == 0} {
    lappend problems "$level has no standard cells"
    continue
  }
  dict set figures $level cells $cells
  dict set figures $level slvt_cells $slvt
  dict set figures $level slvt_pct [expr {100.0 * $slvt / $cells}]
  check [expr {100.0 * $slvt / $cells <= $slvt_limit}] "$level SLVT share" \
    [format "%.1f%% of %d cells against %.0f%%" [expr {100.0 * $slvt / $cells}] $cells $slvt_limit]
}

# WHOLE DESIGN
# Four copies of the partition stand in the top.
if {[dict exists $figures lire_port cells] && [dict exists $figures lire_top cells]} {
  set cells [expr {4 * [dict get $figures lire_port cells] + [dict get $figures lire_top cells]}]
  set slvt [expr {4 * [dict get $figures lire_port slvt_cells] + [dict get $figures lire_top slvt_cells]}]
  dict set figures design cells $cells
  dict set figures design slvt_cells $slvt
  dict set figures design slvt_pct [expr {100.0 * $slvt / $cells}]
  check [expr {100.0 * $slvt / $cells <= $slvt_limit}] "whole design SLVT share" \
    [format "%.1f%% of %d cells against %.0f%%" [expr {100.0 * $slvt / $cells}] $cells $slvt_limit]
}

# RECORD
set channel [open $output/targets.json w]
set scopes {}
dict for {scope values} $figures {
  set pairs {}
  dict for {key value} $values {
    lappend pairs [format {"%s": %s} $key [expr {[string is integer -strict $value] ? $value : [format %.2f $value]}]]
  }
  lappend scopes "    \"$scope\": {[join $pairs {, }]}"
}
puts $channel "\{"
puts $channel "  \"script\": \"scripts/targets.tcl\","
puts $channel "  \"inputs\": {[join [lmap {level file} [expr {[info exists inputs] ? $inputs : {}}] {string cat "\"$level\": \"$file\""}] {, }]},"
puts $channel "  \"pass\": [expr {[llength $misses] == 0 && [llength $problems] == 0 ? "true" : "false"}],"
puts $channel "  \"figures\": \{"
puts $channel [join $scopes ",\n"]
puts $channel "  \}"
puts $channel "\}"
close $channel

foreach problem $problems {
  puts "ERROR $problem"
}
if {[llength $problems] > 0} {
  puts "TARGETS ERROR: [llength $problems] input problems"
  exit 2
}
if {[llength $misses] > 0} {
  puts "TARGETS FAIL: [llength $misses] targets missed"
  exit 1
}
puts "TARGETS PASS"
