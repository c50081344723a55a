set block [ord::get_db_block]
set ram_height [[[lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {set inst} else continue
}] 0] getMaster] getHeight]
set y0 [expr {round($ram_row_y * 1000)}]
set y1 [expr {$y0 + $ram_height}]
set width [expr {round($fabric_region_width * 1000)}]

proc fence {name x0 y0 x1 y1 members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 7 "Region $name holds [llength $members] cells"
}

# The flop behind each port of a pattern, through buffers and inverters
proc port_flops {pattern} {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    for {set step 0} {$step < 4} {incr step} {
      set next {}
      foreach iterm [$net getITerms] {
        if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
          set next [$iterm getInst]
          break
        }
      }
      if {$next eq "" || [[$next getMaster] isSequential]} {
        break
      }
      foreach iterm [$next getITerms] {
        if {[$bterm getIoType] eq "INPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    if {$next ne "" && [[$next getMaster] isSequential]} {
      lappend flops $next
    }
  }
  return $flops
}

# FENCES
# The first stage is fenced with the fab_clk select, the second stage alone.
set clock_select {}
foreach iterm [[[$block findBTerm fab_clk] getNet] getITerms] {
  lappend clock_select [$iterm getInst]
}
lassign [lmap x $fabric_region_x {expr {round(($x - $fabric_region_width / 2) * 1000)}}] west east
fence fabric_in $west $y0 [expr {$west + $width}] $y1 [concat [port_flops fab_in*] $clock_select]
fence fabric_out $east $y0 [expr {$east + $width}] $y1 [port_flops fab_out*]
