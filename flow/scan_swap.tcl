set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set synchronizer_flops [split [string trim [read [open $build/synchronizers.txt]]] "\n"]

# Every flop but the listed synchronizer flops becomes its scan twin
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_twin_pattern $master_name]} {
    continue
  }
  if {[string map {\\ ""} $name] in $synchronizer_flops} {
    continue
  }
  set twin [$db findMaster [regsub $scan_twin_pattern $master_name $scan_twin_replace]]

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }

  # SE takes scan_en, which is 0 in functional mode, and SI the flop's own QN,
  # so that no input floats and no tie cell is added. The chain stitching
  # moves SI later.
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
  incr swapped
}
utl::info FLW 2 "$swapped flops swapped for their scan twins, [llength $synchronizer_flops] synchronizer flops kept"
