# MEMORY CLOCKS
# The tree builder would put the memories on one tree with the partitions,
# which clocked a memory well before its registers. Their clock pins leave the
# clock net here and join the register tree's nearest leaf once it is built.
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] in {clk wclk rclk} && [$pin getNet] ne "NULL"} {
      lappend ::memory_clocks [list [$inst getName] [[$pin getMTerm] getName] [$pin getNet]]
      $pin disconnect
    }
  }
}
utl::info FLW 40 "[llength $::memory_clocks] memory clock pins held out of the tree"
