# LAUNCH FLOPS
# Each forwarded output traced back through its buffer and inverter to the
# flop that launches it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set launch_flops {}
foreach bterm [$block getBTerms] {
  set matched 0
  foreach pattern $forwarded_outputs {
    if {[string match $pattern [$bterm getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set inst [driver_of [$bterm getNet]]
  while {$inst ne "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    utl::error FLW 32 "[$bterm getName] is not launched by a flop"
  }
  lappend launch_flops $inst
}
# Unique and sorted by name: sorted as objects they followed their handles'
# addresses, and the leaf order of two flops at one x with them, so that two
# builds of one commit connected a launch leaf's pins in different orders.
set by_name [dict create]
foreach inst $launch_flops {
  dict set by_name [$inst getName] $inst
}
set launch_flops [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]

# SOURCE NET
# The launch tree has two levels, a root and its leaves, so it takes the place
# of the two levels above the flops in the tree builder's tree.
set sources {}
set old_leaves {}
foreach inst $launch_flops {
  set leaf_net [[$inst findITerm CLK] getNet]
  dict set old_leaves [$leaf_net getName] $leaf_net
  set parent [driver_of [[[driver_of $leaf_net] findITerm A] getNet]]
  dict incr sources [[[$parent findITerm A] getNet] getName]
}
set source_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $sources] 0]
set source_net [$block findNet $source_name]

# LAUNCH TREE
# One root at the middle of the launch band, and leaves that each clock an
# equal run of neighbouring flops in pin order.
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

proc clock_buffer {master name input location} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

set ordered [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $launch_flops]
set root_net [clock_buffer $launch_root_buffer launch_root $source_net [centre $ordered]]
set leaf_count [expr {int(ceil(double([llength $ordered]) / $launch_leaf_size))}]
for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
  set first [expr {$leaf * [llength $ordered] / $leaf_count}]
  set last [expr {($leaf + 1) * [llength $ordered] / $leaf_count - 1}]
  set group [lrange $ordered $first $last]
  set leaf_net [clock_buffer $launch_leaf_buffer launch_leaf_$leaf $root_net [centre $group]]
  foreach inst $group {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
}

# EMPTIED BRANCHES
# Tree buffers left with no load are removed, up to the first that still
# drives something.
set removed 0
set pending [dict values $old_leaves]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  set driver [driver_of $net]
  if {$loads > 0 || $driver eq "NULL" || ![string match clkbuf* [$driver getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend pending $input
  incr removed
}
utl::info FLW 33 "[llength $ordered] launch flops on $leaf_count leaves under launch_root from $source_name, $removed tree buffers removed"
