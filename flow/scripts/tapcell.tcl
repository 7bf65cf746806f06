# rows stop at the keep-out and at any other hard placement blockage, where
# they would carry met1 rails
set block [ord::get_db_block]
set minimum_width [ord::microns_to_dbu 14]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]
        || [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set row_right [$row_box xMax]
    odb::dbRow_destroy $row

    set left_sites [expr {([$box xMin] - $origin_x) / $spacing}]
    if {$left_sites * $spacing >= $minimum_width} {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $left_sites $spacing
    }
    set right_origin [expr {$origin_x + (([$box xMax] - $origin_x + $spacing - 1) / $spacing) * $spacing}]
    set right_sites [expr {($row_right - $right_origin) / $spacing}]
    if {$right_sites * $spacing >= $minimum_width} {
      odb::dbRow_create $block ${name}_east $site $right_origin $origin_y $orient HORIZONTAL $right_sites $spacing
    }
  }
}

# Rows stop 7 um short of each SRAM, so that no cell sits in the routing cell
# that the SRAM's edge cuts into: that cell has no capacity across the edge.
# A tap stands within 15 um of every cell along both wells.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO) -row_min_width 14
