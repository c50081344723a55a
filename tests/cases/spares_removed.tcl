# Every spare cell taken out of the database, so that the query finds none.
# The spares and their tie nets are dont_touch, which odb::dbInst_destroy
# refuses (ODB-0362, ODB-0372), so the flags are cleared first.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
