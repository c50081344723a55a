# DRIVER SIZES FROM THE LAST ROUTE
# After routing, the top's signal slew misses sit on nets of 63 to 143 um
# whose drivers are small (INVx1, INVx2, BUFx3, AO21x1 and SDFHx1 with its QN
# output); with a larger size of the same cell, 21 of the 27 pins over in
# sign-off of top-route-12 came under the limit in the flow's extraction
# (run eco-trial-13). Before routing, the estimate cannot tell those nets
# apart: 9,632 nets of the tree stage span 60 um or more and 8,837 pins read
# over 190 ps. So the sizes come from the last route of the same placement,
# listed by scripts/slew_drivers.tcl in driver_sizes_list.tcl, and are set
# here before the tree is built, so that the tree sees the flops' final
# cells. A listed cell that this placement lacks is named and left out; a
# cell of another size than the one listed keeps its size.
source flow/lire_top/cts/driver_sizes_list.tcl
set sized 0
set missing 0
foreach item $driver_sizes {
  lassign $item name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::warn FLW 167 "driver size: $name is not in this placement"
    incr missing
    continue
  }
  # The list names the routed cells, whose flavours the ECO may have changed
  # since; the size is taken in the flavour that the cell has here.
  set current [[$inst getMaster] getName]
  set pattern {^(.*)_ASAP7_75t_(R|L|SL)$}
  if {![regexp $pattern $current -> current_base flavour] || ![regexp $pattern $from -> from_base]
      || ![regexp $pattern $to -> to_base]} {
    utl::error FLW 168 "driver size: $name is $current, listed from $from to $to, not cells of the kit"
  }
  if {$current_base ne $from_base} {
    utl::warn FLW 169 "driver size: $name is $current, listed as $from, left as it is"
    continue
  }
  set master [[ord::get_db] findMaster ${to_base}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 171 "driver size: no cell ${to_base}_ASAP7_75t_$flavour"
  }
  $inst swapMaster $master
  incr sized
}
utl::info FLW 170 "driver size: $sized of [llength $driver_sizes] listed cells sized, $missing not in this placement"
