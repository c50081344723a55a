source flow/pins.tcl
set block [ord::get_db_block]

# SOUTH, UNDER THE PARTITIONS
# Each receive and transmit port takes the track and layer of the partition
# pin that it feeds, straight below it on the die edge.
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lire_port"} {
    continue
  }
  set origin [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set mpins [[$iterm getMTerm] getMPins]
    if {[llength $mpins] == 0} {
      continue
    }
    set shape [lindex [[lindex $mpins 0] getGeometry] 0]
    if {[$shape yMin] != 0} {
      continue
    }
    set bterm [lindex [$net getBTerms] 0]
    set x [expr {([$origin xMin] + ([$shape xMin] + [$shape xMax]) / 2) / 1000.0}]
    set layer [[$shape getTechLayer] getName]
    set width [expr {([$shape xMax] - [$shape xMin]) / 1000.0}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0.15] \
      -pin_size [list $width 0.3] -force_to_die_boundary
    lappend south [$bterm getName]
  }
}
utl::info FLW 8 "[llength $south] pins under the partitions"

# WEST AND EAST, THE PASS-THROUGH
set ram_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / 1000.0}]
set fabric_in [port_names fab_in*]
set fabric_in [linsert $fabric_in [expr {[llength $fabric_in] / 2}] fab_clk]
place_pin_row $fabric_in $pin_layers_horizontal west $ram_row_y [expr {$ram_row_y + $ram_height}]
place_pin_row [port_names fab_out*] $pin_layers_horizontal east $ram_row_y [expr {$ram_row_y + $ram_height}]

# NORTH
# The register interface lies west of the core clock, the test pins east of
# it. Every port not named here joins the group.
set north [port_names {s_axi_* cfg_clk cfg_rst_n core_rst_n core_clk}]
foreach name [port_names *] {
  if {$name ni [concat $south $fabric_in [port_names fab_out*] $north]} {
    lappend north $name
  }
}
place_pin_row $north $pin_layers_vertical north {*}$north_span
