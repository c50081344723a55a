# The top's database loses the figure that its floorplan stage records.
odb::dbProperty_destroy [odb::dbDoubleProperty_find [dict get $blocks lire_top] starting_utilisation]
