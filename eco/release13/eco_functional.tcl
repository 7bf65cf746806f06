# Functional ECO on the routed database: the fan-in cones that
# flow/scripts/eco_cone.tcl read from the resynthesized netlist are rebuilt
# here, the gates that they leave without a load are swept, a new register
# joins its scan chain, and only the new cells are placed. Every net whose pins
# changed loses its wiring and is listed for flow/scripts/eco_route_held.tcl.
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(CONE)
set report [open $::env(ECO_REPORTS)/functional.txt w]

proc eco_fail {message} {
  utl::error FLW 791 "eco_functional: $message"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# nets whose wiring goes: their pins changed
set changed {}
proc touch {net} {
  global changed
  if {$net ne "NULL"} {
    dict set changed [$net getName] 1
  }
}

set serial 0
proc new_net {} {
  global block serial
  while {[$block findNet eco1_net_$serial] ne "NULL"} {
    incr serial
  }
  set net [odb::dbNet_create $block eco1_net_$serial]
  touch $net
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    $iterm connect $net
  }
  return $net
}

# a flop of the synthesized netlist is placed as the scan flop of the same drive,
# as flow/scripts/scan_swap.tcl does
set scan_masters {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp edfxtp sedfxtp}

# new registers
set registers {}
set new_registers {}
foreach root $cone_roots {
  lassign $root name master pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} $master -> kind drive] || ![dict exists $scan_masters $kind]} {
      eco_fail "new register $name is a $master, which has no scan equivalent here"
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__[dict get $scan_masters $kind]_$drive]
    set inst [odb::dbInst_create $block $scan_master $name]
    lappend new_registers $inst
    output_net $inst Q
    puts $report "register added: $name ([$scan_master getName])"
  } else {
    puts $report "register kept: $name ([[$inst getMaster] getName])"
  }
  dict set registers $name $inst
}

# cone gates, each with a new output net
set gate_insts {}
set index 0
foreach {name gate} $cone_gates {
  lassign $gate master pins
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    eco_fail "no master $master for $name"
  }
  while {[$block findInst eco1_gate_$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block $master_object eco1_gate_$index]
  dict set gate_insts $name $inst
  puts $report "gate added: eco1_gate_$index ($master) for $name"
}

proc source_net {source} {
  global block gate_insts registers
  switch [lindex $source 0] {
    gate {
      return [output_net [dict get $gate_insts [lindex $source 1]] [lindex $source 2]]
    }
    register {
      set inst [$block findInst [lindex $source 1]]
      if {$inst eq "NULL"} {
        eco_fail "no register [lindex $source 1] in the routed database"
      }
      set net [output_net $inst [lindex $source 2]]
      touch $net
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $source 1]]
      if {$bterm eq "NULL"} {
        eco_fail "no port [lindex $source 1]"
      }
      touch [$bterm getNet]
      return [$bterm getNet]
    }
    default {
      eco_fail "cone source $source is not supported"
    }
  }
}

foreach {name gate} $cone_gates {
  set inst [dict get $gate_insts $name]
  foreach {pin source} [lindex $gate 1] {
    if {$source eq "output"} {
      output_net $inst $pin
    } else {
      [$inst findITerm $pin] connect [source_net $source]
    }
  }
}

# register inputs: the old driving net is kept for the sweep
set released {}
foreach root $cone_roots {
  lassign $root name master pins
  set inst [dict get $registers $name]
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      touch $old
      $iterm disconnect
      lappend released [$old getName]
    }
    $iterm connect [source_net $source]
  }
}

# Sweep: a combinational cell whose every output net lost its last load goes,
# and its input nets are looked at in turn.
set swept {}
while {[llength $released] > 0} {
  set released [lassign $released name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [loads_of $net] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch]} {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      touch $input
      lappend inputs [$input getName]
    }
  }
  lappend swept "[$inst getName] ([[$inst getMaster] getName])"
  dict unset changed $name
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend released {*}$inputs
}
foreach cell $swept {
  puts $report "cell swept: $cell"
}

# Clock and scan: a new register hangs from the clock leaf of ECO_CLOCK_REFERENCE
# and takes the place in the chain just ahead of ECO_SCAN_NEXT, so that the hop
# into that flop now comes through it.
set reference [$block findInst $::env(ECO_CLOCK_REFERENCE)]
set next [$block findInst $::env(ECO_SCAN_NEXT)]
if {$reference eq "NULL" || $next eq "NULL"} {
  eco_fail "no clock reference $::env(ECO_CLOCK_REFERENCE) or next scan flop $::env(ECO_SCAN_NEXT)"
}
foreach inst $new_registers {
  set clock [[$reference findITerm CLK] getNet]
  set scan_enable [[$next findITerm SCE] getNet]
  set hop [[$next findITerm SCD] getNet]
  foreach net [list $clock $scan_enable $hop] {
    touch $net
  }
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect $hop
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  puts $report "scan: [$inst getName] on [$clock getName], scan enable [$scan_enable getName], after [[[driver_of $hop] getInst] getName], before [$next getName]"
}

# Placement: each new cell starts at the centre of its drivers and loads, then
# only the new cells are legalized, into the sites that the fill held.
set new_insts [concat $new_registers [dict values $gate_insts]]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        # an input looks to its driver, an output to its loads
        if {[$iterm isInputSignal] != [$other isOutputSignal]} {
          continue
        }
        if {$other_inst ne $inst && [$other_inst isPlaced]} {
          set box [$other_inst getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    eco_fail "[$inst getName] has no placed neighbour"
  }
}

source [file join $::env(PROJECT_ROOT) flow scripts tie_padding.tcl]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Held met1 wires and vias near the new cells. One over a new cell's signal
# pins or met1 obstructions would short to them or block their access.
proc cell_boxes {inst x y orient} {
  set master [$inst getMaster]
  set boxes {}
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "met1"} {
      lappend shapes $box
    }
  }
  foreach box $shapes {
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    if {$orient in {MX R180}} {
      lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
    }
    if {$orient in {MY R180}} {
      lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
    }
    lappend boxes [list [expr {$x + $x1 - 140}] [expr {$y + $y1 - 140}] [expr {$x + $x2 + 140}] [expr {$y + $y2 + 140}]]
  }
  return $boxes
}

set window 40000
set centres {}
foreach inst $new_insts {
  lappend centres [$inst getLocation]
}
proc near_new {x y margin} {
  global centres
  foreach centre $centres {
    lassign $centre cx cy
    if {abs($x - $cx) < $margin && abs($y - $cy) < $margin} {
      return 1
    }
  }
  return 0
}
set nearby {}
set occupied {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![near_new $x $y [expr {2 * $window}]]} {
    continue
  }
  set box [$inst getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      dict set nearby [$net getName] $net
    }
  }
}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held {}
dict for {name net} $nearby {
  if {[dict exists $changed $name]} {
    continue
  }
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        if {[$shape getTechVia] ne "NULL" && [[[$shape getTechVia] getBottomLayer] getName] ni {li1 met1}} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "met1"} {
        continue
      }
      if {[near_new [$shape xMin] [$shape yMin] $window]} {
        lappend held [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

proc held_over {boxes} {
  global held
  set nets {}
  foreach shape $held {
    lassign $shape name sx1 sy1 sx2 sy2
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$sx2 > $x1 && $sx1 < $x2 && $sy2 > $y1 && $sy1 < $y2} {
        dict set nets $name 1
        break
      }
    }
  }
  return [dict keys $nets]
}

# A new cell with held wiring over it moves to the nearest free site, within
# 6 rows and 30 um, that has none; failing that it stays, and those nets are
# routed again.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[near_new [$box xMin] [$box yMin] [expr {2 * $window}]] || [near_new [$box xMax] [$box yMin] [expr {2 * $window}]]
      || abs([$box yMin] - [lindex $centres 0 1]) < $window} {
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
}
proc free_at {inst x y} {
  global occupied new_insts
  set master [$inst getMaster]
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  foreach box $occupied {
    lassign $box bx1 by1 bx2 by2
    if {$bx2 > $x && $bx1 < $x2 && $by2 > $y && $by1 < $y2} {
      return 0
    }
  }
  foreach other $new_insts {
    if {$other ne $inst} {
      set box [$other getBBox]
      if {[$box xMax] > $x && [$box xMin] < $x2 && [$box yMax] > $y && [$box yMin] < $y2} {
        return 0
      }
    }
  }
  return 1
}
foreach inst $new_insts {
  lassign [$inst getLocation] x0 y0
  set over [held_over [cell_boxes $inst $x0 $y0 [$inst getOrient]]]
  if {[llength $over] == 0} {
    continue
  }
  set best {}
  foreach row $rows {
    lassign $row y row_x1 row_x2 orient site
    if {abs($y - $y0) > 6 * 2720} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    for {set x [expr {$x0 - 30000}]} {$x <= $x0 + 30000} {incr x $site} {
      set x [expr {$row_x1 + (($x - $row_x1) / $site) * $site}]
      if {$x < $row_x1 || $x + $width > $row_x2} {
        continue
      }
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {[llength $best] > 0 && $distance >= [lindex $best 0]} {
        continue
      }
      if {![free_at $inst $x $y] || [llength [held_over [cell_boxes $inst $x $y $orient]]] > 0} {
        continue
      }
      set best [list $distance $x $y $orient]
    }
  }
  if {[llength $best] > 0} {
    lassign $best distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    puts $report "moved off held wiring: [$inst getName] by [expr {$distance / 1000.0}] um"
    flush $report
  }
}

# the placer's grid must see the moves before the fill goes back
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
set crossing 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $report "placed: [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient]"
  foreach name [held_over [cell_boxes $inst $x $y [$inst getOrient]]] {
    if {![dict exists $changed $name]} {
      incr crossing
      touch [$block findNet $name]
      puts $report "held wire over a new cell: $name"
    }
  }
}
utl::info FLW 793 "eco_functional: [llength $held] held met1 shapes near the new cells, $crossing nets over them routed again"

# the changed nets lose their wiring
set nets [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $nets $name
  puts $report "net changed: $name ([llength [$net getITerms]] pins)"
}
close $nets
close $report
utl::info FLW 792 "eco_functional: [llength $new_insts] cells added, [llength $swept] swept, [dict size $changed] nets to route"
write_db $::env(ECO_OUT)
