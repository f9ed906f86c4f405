# ROWS AROUND MACROS
lassign $::env(HOG_MACRO_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ROWS UNDER HARD BLOCKAGES
# cut_rows leaves rows under placement blockages, and power rails would follow them into the keep-out.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set x_low [$box xMin]
  set x_high [$box xMax]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$row_box xMax] <= $x_low || [$row_box xMin] >= $x_high} {
      continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row

    set left_sites [expr {max(0, ($x_low - $origin_x) / $spacing)}]
    set right_first [expr {($x_high - $origin_x + $spacing - 1) / $spacing}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_left $site $origin_x $origin_y $orient $direction \
        [expr {min($left_sites, $sites)}] $spacing
    }
    if {$right_first < $sites} {
      odb::dbRow_create $block ${name}_right $site [expr {$origin_x + $right_first * $spacing}] $origin_y \
        $orient $direction [expr {$sites - $right_first}] $spacing
    }
  }
}
