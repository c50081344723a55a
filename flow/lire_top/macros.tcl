set block [ord::get_db_block]
set core [$block getCoreArea]

# Lower left corner snapped to the sites and rows of the core, in um
proc on_grid {x y} {
  global core site_width row_height
  set x0 [expr {[$core xMin] / 1000.0}]
  set y0 [expr {[$core yMin] / 1000.0}]
  list [expr {$x0 + round(($x - $x0) / $site_width) * $site_width}] \
    [expr {$y0 + round(($y - $y0) / $row_height) * $row_height}]
}

proc place_macro_at {inst x y orient halo} {
  place_inst -name [$inst getName] -location [on_grid $x $y] -orientation $orient -status FIRM
  set margin [expr {round($halo * 1000)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

proc instances_of {master} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {set inst} else continue
  }
}

# PARTITIONS
foreach inst [instances_of lire_port] {
  regexp {u_port([0-3])} [$inst getName] -> port
  place_macro_at $inst [expr {$partition_x + $port * $partition_pitch}] $partition_y R0 $partition_halo
}

# MEMORIES
# Column 0 of a half is the MY memory of its pair, with its pins on its east
# edge, and column 1 the R0 memory east of the channel.
set ram_width [expr {[[[lindex [instances_of fakeram_256x128] 0] getMaster] getWidth] / 1000.0}]
set pair_width [expr {2 * $ram_width + $ram_channel + $ram_pair_gap}]
foreach inst [instances_of fakeram_256x128] {
  regexp {bank\D*([0-3]).*half\D*([01]).*column\D*([01])} [$inst getName] -> bank half column
  set x [expr {$partition_x + $bank * $partition_pitch + $ram_offset + $half * $pair_width
    + $column * ($ram_width + $ram_channel)}]
  place_macro_at $inst $x $ram_row_y [expr {$column == 0 ? "MY" : "R0"}] $macro_halo
}
foreach inst [instances_of fakeregfile_64x64] {
  regexp {manager\D*([0-3])} [$inst getName] -> port
  set x [expr {$partition_x + $port * $partition_pitch + $ram_offset + 2 * $pair_width + $regfile_channel}]
  place_macro_at $inst $x $ram_row_y R0 $macro_halo
}
