# instance boxes by unit, blockages and pins of a database, for scripts/layout_picture.py
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] == "CORE_WELLTAP" || [$master isFiller]} {
    continue
  } elseif {[regexp {^u_link([0-9])} [$inst getName] -> link]} {
    set group "link[expr {$link % 2}]"
  } elseif {![regexp {^(u_[a-z0-9]+)} [$inst getName] -> group]} {
    set group top
  }
  set box [$inst getBBox]
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage[$blockage isSoft] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
