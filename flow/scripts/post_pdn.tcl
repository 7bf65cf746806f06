# every supply net reaches every macro and tap
foreach net_name {VDD VSS} {
  if {[check_power_grid -net $net_name -floorplanning] != 1} {
    utl::error FLW 10 "supply $net_name is not connected to every instance"
  }
}

# Feed points at the ends of the met5 straps, for the sign-off drop analysis.
# Each strap has a pin along its length and one at each end: only the ends count.
set block [ord::get_db_block]
set end_length [expr {[[$block getDieArea] dx] / 4}]
set report [open $::env(REPORTS_DIR)/power_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] != "met5" || [$box getDX] > $end_length} {
          continue
        }
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend points [format {["met5", %.3f, %.3f]} $x $y]
      }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 11 "supply $net_name has no met5 feed point"
  }
  puts $report "sources.$net_name = \[[join [lsort -dictionary $points] {, }]\]"
  utl::report "power: [llength $points] feed points on $net_name"
}
close $report
