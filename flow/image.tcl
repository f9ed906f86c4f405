foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The batch viewer has no display controls, so the power grid and the rows are taken out of this copy to let the
# cells show.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

set die [$block getDieArea]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 520}]
set microns [expr {([$die xMax] - [$die xMin]) / double([$block getDbUnitsPerMicron]) / double($width)}]
save_image -resolution $microns $::env(IMAGE_PNG)
