# Writes the floorplan facts of a placed database as JSON for
# scripts/check_floorplan.py.
read_db $::env(ODB)
set block [ord::get_db_block]

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
proc box_list {box} {
  return "\[[microns [$box xMin]], [microns [$box yMin]], [microns [$box xMax]], [microns [$box yMax]]\]"
}
proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set entries {}
lappend entries "\"die\": [box_list [$block getDieArea]]"
lappend entries "\"core\": [box_list [$block getCoreArea]]"

# cell and macro area, and cells inside hard placement blockages
set hard_blockages {}
set blockages {}
foreach blockage [$block getBlockages] {
  set soft [expr {[$blockage isSoft] ? "true" : "false"}]
  lappend blockages "{\"soft\": $soft, \"box\": [box_list [$blockage getBBox]]}"
  if {![$blockage isSoft]} {
    lappend hard_blockages [$blockage getBBox]
  }
}
lappend entries "\"placement_blockages\": \[[join $blockages {, }]\]"

set cell_area 0
set cell_count 0
set macros {}
set blocked_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros "{\"name\": [quoted [$inst getName]], \"master\": [quoted [$master getName]],\
 \"orient\": [quoted [$inst getOrient]], \"status\": [quoted [$inst getPlacementStatus]], \"box\": [box_list $box]}"
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  foreach blocked $hard_blockages {
    if {[$box xMin] < [$blocked xMax] && [$blocked xMin] < [$box xMax]
        && [$box yMin] < [$blocked yMax] && [$blocked yMin] < [$box yMax]} {
      lappend blocked_cells [quoted [$inst getName]]
    }
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lappend entries "\"cell_area\": [format %.3f [expr {$cell_area / $dbu / $dbu}]]"
lappend entries "\"cell_count\": $cell_count"
lappend entries "\"cells_in_hard_blockages\": \[[join [lrange $blocked_cells 0 99] {, }]\]"
lappend entries "\"macros\": \[[join $macros {, }]\]"

# routing obstructions
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  set layer_name [expr {$layer == "NULL" ? "" : [$layer getName]}]
  lappend obstructions "{\"layer\": [quoted $layer_name], \"box\": [box_list $box]}"
}
lappend entries "\"obstructions\": \[[join $obstructions {, }]\]"

# signal pins
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins "{\"name\": [quoted [$bterm getName]], \"layer\": [quoted [[$box getTechLayer] getName]],\
 \"status\": [quoted [$bpin getPlacementStatus]], \"box\": [box_list $box]}"
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend pins "{\"name\": [quoted [$bterm getName]], \"layer\": \"\", \"status\": \"NONE\", \"box\": null}"
  }
}
lappend entries "\"pins\": \[[join $pins {, }]\]"

# Scan chains, traced from each scan_in port through SCD and Q, through the
# second stage of a synchronizer and through buffers, to a scan_out port.
proc next_hop {net} {
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      return [list end [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "SCD"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "D" && [string match "*second_stage*" [$inst getName]]} {
      return [list flop $inst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {$output != "NULL" && [$output getNet] != "NULL" && [lindex [next_hop [$output getNet]] 0] != "none"} {
        return [list buffer $inst]
      }
    }
  }
  return [list none ""]
}

set chains {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match "scan_in*" $name] || [$bterm getNet] == "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    lassign [next_hop $net] kind object
    if {$kind == "end"} {
      set end $object
      break
    }
    if {$kind == "none"} {
      break
    }
    if {$kind == "flop"} {
      incr flops
      set net [[$object findITerm Q] getNet]
    } else {
      set net [[$object findITerm X] getNet]
    }
    if {$net == "NULL"} {
      break
    }
  }
  lappend chains "{\"scan_in\": [quoted $name], \"scan_out\": [quoted $end], \"flops\": $flops}"
}
lappend entries "\"scan_chains\": \[[join $chains {, }]\]"

set report [open $::env(REPORT) w]
puts $report "{\n  [join $entries ",\n  "]\n}"
close $report
utl::report "floorplan report written to $::env(REPORT)"
