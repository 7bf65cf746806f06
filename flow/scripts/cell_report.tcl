# Cells and cell area of each top-level unit, taps apart, as placed.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] == "CORE_WELLTAP"} {
    set unit taps
  } elseif {[regexp {^(u_[a-z0-9_]+)[/.]} [$inst getName] -> unit]} {
    regsub {^(u_link|u_rx_reset|u_rx_clock_mux)[0-9]+$} $unit {\1} unit
  } else {
    set unit "top level"
  }
  dict incr units $unit
  if {![dict exists $units "$unit area"]} {
    dict set units "$unit area" 0.0
  }
  dict set units "$unit area" [expr {[dict get $units "$unit area"] + $area}]
}

set cells 0
set cell_area 0.0
puts [format "%-16s %8s %12s" unit cells "area um2"]
foreach unit [lsort [dict keys $units]] {
  if {[string match "* area" $unit]} {
    continue
  }
  set count [dict get $units $unit]
  set area [dict get $units "$unit area"]
  puts [format "%-16s %8d %12.0f" $unit $count $area]
  if {$unit != "taps"} {
    incr cells $count
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "%-16s %8d %12.0f" "cells, no taps" $cells $cell_area]
