# Checks on the globally placed database that stop CI: constraints that match
# nothing, unconstrained endpoints, illegal macros and unconnected supplies.
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
set block [ord::get_db_block]
set failures 0

# constraints
sta::redirect_string_begin
set read_result [catch {read_sdc $::env(FLOW_SDC)} read_message]
set messages [sta::redirect_string_end]
if {$read_result != 0} {
  utl::warn FLW 20 "reading $::env(FLOW_SDC) failed: $read_message"
  incr failures
}
foreach line [split $messages "\n"] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    utl::warn FLW 21 "constraint matches nothing: $line"
    incr failures
  }
}

# check_setup also lists endpoints whose only requirement is a set_max_delay from an
# unclocked input (the scan_in pins in mode func), so each listed pin is looked up again
# and counts only if no path to it has a requirement
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set report [sta::redirect_string_end]
set unconstrained {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name == "" || [string match "Warning:*" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin == ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin == ""} {
    utl::warn FLW 33 "unparsed line of check_setup: $line"
    incr failures
    continue
  }
  if {[llength [find_timing_paths -to $pin -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  utl::warn FLW 22 "unconstrained endpoints:\n[join $unconstrained \n]"
  incr failures
}

# macros: placed, fixed in the core, on the grid, in a legal orientation, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::warn FLW 23 "macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 24 "macro $name lies outside the core"
    incr failures
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    utl::warn FLW 25 "macro $name is off the manufacturing grid"
    incr failures
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180} && ![$master getSymmetryR90]} {
    utl::warn FLW 26 "macro $name is turned to $orient, which its LEF does not allow"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::warn FLW 27 "macros $name and [$other getName] overlap"
      incr failures
    }
  }
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] < [$blocked xMax] && [$blocked xMin] < [$box xMax]
        && [$box yMin] < [$blocked yMax] && [$blocked yMin] < [$box yMax]} {
      utl::warn FLW 28 "macro $name overlaps a hard placement blockage"
      incr failures
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  utl::warn FLW 29 "no macro found"
  incr failures
}

# supplies: every supply pin on a supply net, and the grid reaching macros and taps
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != [$iterm getSigType]} {
      utl::warn FLW 30 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      incr failures
    }
  }
}
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] == "NULL" || [check_power_grid -net $net_name -floorplanning] != 1} {
    utl::warn FLW 31 "supply $net_name does not reach every macro and tap"
    incr failures
  }
}

if {$failures > 0} {
  utl::error FLW 32 "$failures flow checks failed on $::env(ODB)"
}
utl::report "flow checks passed on $::env(ODB)"
