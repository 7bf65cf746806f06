# The outline is fixed from the cell area measured at RTL freeze
# (OUTLINE_CELL_AREA, standard cells and taps), so a netlist change later moves
# utilization and not the floorplan.
set block [ord::get_db_block]
set cell_area $::env(OUTLINE_CELL_AREA)
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect $::env(OUTLINE_ASPECT)
set keepout $::env(KEEPOUT_SIZE)

# macro area by query
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

# utilization counts the core outside the keep-out
set free_area [expr {($cell_area + $macro_area) / $utilization}]
set core_area [expr {$free_area + $keepout * $keepout}]

# core on whole rows and sites
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_height * $aspect / $site_width)}]
set core_width [expr {$sites * $site_width}]

# die margins in the same ratio as the core, so the die keeps the aspect
set margin_y [expr {$::env(OUTLINE_MARGIN_ROWS) * $row_height}]
set margin_x [expr {round($margin_y * $aspect / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

utl::report [format "outline: macros %.0f um2, cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (aspect %.4f)" \
  $macro_area $cell_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
utl::report [format "outline: utilization %.2f%% outside the keep-out, %.2f%% over the whole core" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout * $keepout)}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
