# CORE RESET TO THE PARTITIONS
# The release of core_reset_n runs from the top's core reset synchronizer to
# the four partitions' core_reset_n pins in one core_clk period, and must
# reach each pin within the partition's north budget, at about the slew that
# the partition's timing model was taken at. The repair after placement
# buffered that net for its loads alone: on top-route-14's routed database a
# NAND2x1, two BUFx3 and two BUFx2 carried it 300 um to the partitions, the
# pins read up to 137 ps of slew at SS, and flat timing of both levels missed
# setup at u_port3 and u_port0 by 18.4 and 14.7 ps, which the partition's
# single-arc model did not show.
#
# Before the tree is built, this step walks back from each partition's
# core_reset_n pin through the buffers that drive it to the first cell that
# is not a buffer (the synchronizer's output gate). Each buffer on those
# chains becomes reset_chain_buffer, in its own flavour, and the gate takes
# the size reset_root_size of its own cell. A pin whose driver stands further
# than reset_pin_distance from it gets a reset_pin_buffer of its own, placed
# at the pin, so that the last wire into the partition is short. Detailed
# placement at the end of the tree stage legalises the larger cells.
set block [ord::get_db_block]
set db [ord::get_db]
proc reset_size {inst base} {
  set current [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $current -> current_base flavour]} {
    utl::error FLW 200 "core reset: [$inst getName] is $current, not a cell of the kit"
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 201 "core reset: no cell ${base}_ASAP7_75t_$flavour for [$inst getName]"
  }
  if {$current_base ne $base} {
    $inst swapMaster $master
    return 1
  }
  return 0
}
proc is_buffer {inst} {
  return [regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $trunk_partition_master} {set inst} else continue
}]
if {[llength $partitions] != 4} {
  utl::error FLW 202 "core reset: found [llength $partitions] partitions, expected 4"
}
set chain_buffers [dict create]
set roots [dict create]
set pin_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach partition $partitions {
  set pin [$partition findITerm $reset_partition_pin]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 203 "core reset: [$partition getName]/$reset_partition_pin is not connected"
  }
  # A pin buffer at the partition's pin, where the net's driver is far
  set driver [net_driver [$pin getNet]]
  if {$driver eq "NULL"} {
    utl::error FLW 204 "core reset: [$partition getName]/$reset_partition_pin has no driver"
  }
  lassign [iterm_centre $pin] pin_x pin_y
  lassign [iterm_centre $driver] driver_x driver_y
  set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu)}]
  if {$distance > $reset_pin_distance} {
    set master [$db findMaster $reset_pin_buffer]
    if {$master eq "NULL"} {
      utl::error FLW 205 "core reset: no cell $reset_pin_buffer"
    }
    set name reset_pin_buffer_[$partition getName]
    set buffer [odb::dbInst_create $block $master $name]
    # Just north of the partition's edge, over the pin
    set partition_box [$partition getBBox]
    $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] [$partition_box yMax]
    $buffer setPlacementStatus PLACED
    set old_net [$pin getNet]
    $pin disconnect
    set new_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $new_net
    $pin connect $new_net
    incr pin_buffers
    utl::info FLW 206 [format "core reset: %s/%s was %.1f um from its driver %s, buffered at the pin" \
      [$partition getName] $reset_partition_pin $distance [[$driver getInst] getName]]
    set driver [$buffer findITerm Y]
  }
  # The chain back to the synchronizer's gate
  set steps 0
  set inst [$driver getInst]
  while {[is_buffer $inst]} {
    if {![string match reset_pin_buffer_* [$inst getName]]} {
      dict set chain_buffers [$inst getName] $inst
    }
    set input [$inst findITerm A]
    set driver [net_driver [$input getNet]]
    if {$driver eq "NULL"} {
      utl::error FLW 207 "core reset: [$inst getName] on the way to [$partition getName] has no driver"
    }
    set inst [$driver getInst]
    if {[incr steps] > $reset_chain_limit} {
      utl::error FLW 208 "core reset: more than $reset_chain_limit buffers before [$partition getName]/$reset_partition_pin"
    }
  }
  dict set roots [$inst getName] $inst
}
if {[dict size $roots] != 1} {
  utl::error FLW 209 "core reset: the partitions' pins come from [dict size $roots] gates ([join [dict keys $roots] {, }]), expected one"
}
set sized 0
dict for {name inst} $chain_buffers {
  incr sized [reset_size $inst $reset_chain_buffer]
}
dict for {name inst} $roots {
  set current [[$inst getMaster] getName]
  regexp {^(.*)x[0-9p]+_ASAP7} $current -> family
  incr sized [reset_size $inst ${family}x$reset_root_size]
}
utl::info FLW 210 "core reset: [dict size $chain_buffers] chain buffers and gate [dict keys $roots] sized ($sized changed), $pin_buffers pin buffers added"
