# Every second LVT cell of the partition is swapped to its SLVT twin in memory,
# which takes the SLVT share of the partition near half.
set block [dict get $blocks lire_port]
set database [[$block getChip] getDb]
set swap 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_L $name] && ![regexp {^(TAPCELL|TIE|FILLER|DECAP)} $name] && [incr swap] % 2 == 0} {
    $inst swapMaster [$database findMaster [string range $name 0 end-1]SL]
  }
}
