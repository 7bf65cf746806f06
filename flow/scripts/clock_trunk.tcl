# shared with the procedures below, since the flow sources this file inside a procedure
global block buffer_master inverter_master gate_arm_master row_height site_width core_box row_spans macros fixed_cells \
  power_net ground_net

set block [ord::get_db_block]
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER {set power_net $net}
    GROUND {set ground_net $net}
  }
}
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
# Run 10's clkinv_8 gate arms drove 19 clock gates and 464 fF each: 787 ps of
# slew and 0.89 ns at ss, which made the gated branches core_clk's latest.
set gate_arm_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_box [$block getCoreArea]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set macros {}
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  } elseif {[$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# A point that falls on a macro or its halo is moved to the nearest edge
# outside it, so that legalization does not carry the buffer far away.
proc clear_point {x y} {
  global macros
  set halo 20000
  foreach box $macros {
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set moves [list [expr {$x - $left}] $left $y [expr {$right - $x}] $right $y \
      [expr {$y - $bottom}] $x $bottom [expr {$top - $y}] $x $top]
    set best {}
    foreach {distance new_x new_y} $moves {
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $new_x $new_y]
      }
    }
    lassign $best distance x y
  }
  return [list $x $y]
}

# Trunk cells are fixed, because the tree builder moves the driver of each
# net that it builds to the middle of its sinks. A fixed cell must not
# overlap a tap cell or another fixed cell, so the nearest free sites in the
# rows around the point are taken.
proc place_fixed {inst x y} {
  global core_box row_height site_width fixed_cells row_spans
  set width [[$inst getMaster] getWidth]
  set x [expr {[$core_box xMin] + round(double($x - $width / 2 - [$core_box xMin]) / $site_width) * $site_width}]
  set y [expr {[$core_box yMin] + round(double($y - $row_height / 2 - [$core_box yMin]) / $row_height) * $row_height}]
  for {set step 0} {$step < 400} {incr step} {
    set row_y [expr {$y + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $row_height}]
    if {![dict exists $row_spans $row_y]} {
      continue
    }
    for {set shift 0} {$shift < 40} {incr shift} {
      set left [expr {$x + ($shift % 2 ? 1 : -1) * (($shift + 1) / 2) * $site_width}]
      set right [expr {$left + $width}]
      set free 0
      foreach span [dict get $row_spans $row_y] {
        lassign $span row_left row_right orient
        if {$left >= $row_left && $right <= $row_right} {
          set free 1
          break
        }
      }
      if {$free && [dict exists $fixed_cells $row_y]} {
        foreach span [dict get $fixed_cells $row_y] {
          if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        dict lappend fixed_cells $row_y [list $left $right]
        return
      }
    }
  }
  error "no free sites for [$inst getName] near $x $y"
}

proc trunk_cell {name input x y {master ""}} {
  global block buffer_master power_net ground_net
  if {$master eq ""} {
    set master $buffer_master
  }
  lassign [clear_point $x $y] x y
  # a net may not share its driver's name, which the written netlist would declare twice
  set inst [odb::dbInst_create $block $master core_trunk_$name]
  set net [odb::dbNet_create $block core_trunk_${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm [expr {[$inst findITerm X] eq "NULL" ? "Y" : "X"}]] connect $net
  place_fixed $inst $x $y

  # global_connect passes over cells that are not to be touched, so the supplies are joined here
  foreach pin {VPWR VPB} {
    [$inst findITerm $pin] connect $power_net
  }
  foreach pin {VGND VNB} {
    [$inst findITerm $pin] connect $ground_net
  }

  # the flow would otherwise clone each trunk inverter for every load
  if {$master ne $buffer_master} {
    $inst setDoNotTouch 1
  }
  return $net
}

# clock mux at the pin
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL"} {
  error "no port core_clk"
}
set port_loads [[$clock_port getNet] getITerms]
if {[llength $port_loads] != 1 || [[[lindex $port_loads 0] getInst] findITerm S] eq "NULL"} {
  error "core_clk does not drive exactly one clock mux"
}
set mux [[lindex $port_loads 0] getInst]
set root_net [[$mux findITerm X] getNet]
set port_box [$clock_port getBBox]
set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
place_fixed $mux $pin_x [expr {[$core_box yMin] + $row_height / 2}]

# sinks of the root net: clock gates apart from registers and SRAMs
set gates {}
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
  } else {
    lappend sinks $iterm
  }
}
if {[llength $sinks] == 0 || [llength $gates] == 0} {
  error "core_clock has [llength $sinks] register and SRAM pins and [llength $gates] clock gates"
}

# root to the core center
set center_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set center_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set trunk_root [trunk_cell root $root_net $pin_x [expr {[$core_box yMin] + 4 * $row_height}] $inverter_master]
# The gate arms have a root of their own beside it: one root for all eleven
# arms drove 511 fF (0.41 ns and 546 ps of slew into the arms at ss in run 10).
set gate_root [trunk_cell root_gates $root_net $pin_x [expr {[$core_box yMin] + 4 * $row_height}] $inverter_master]

# H-tree. For each of the four nodes, an inverter at the center drives the
# arm east or west and then north or south to the node, where four buffers
# drive the tap nets of the four regions around it. The root and the arms are
# inverters, which are about 0.2 ns faster than buffers on these wires at the
# slow corner, and they come in pairs, so the taps see the clock true.
set quarter_width [expr {([$core_box xMax] - [$core_box xMin]) / 4}]
set eighth_width [expr {$quarter_width / 2}]
set eighth_height [expr {([$core_box yMax] - [$core_box yMin]) / 8}]
set taps {}
set nodes {}
foreach {side1 dx1} [list west -$quarter_width east $quarter_width] {
  set x1 [expr {$center_x + $dx1}]
  foreach {side2 dy2} [list south -$eighth_height north $eighth_height] {
    set y2 [expr {$center_y + $dy2}]
    set arm [trunk_cell ${side1}_$side2 $trunk_root $center_x $center_y $inverter_master]
    foreach {side3 dx3} [list west -$eighth_width east $eighth_width] {
      foreach {side4 dy4} [list south [expr {-$eighth_height * 3 / 4}] north [expr {$eighth_height * 3 / 4}]] {
        set tap [trunk_cell ${side1}_${side2}_${side3}_$side4 $arm $x1 $y2]
        lappend taps [list $tap [expr {$x1 + $dx3}] [expr {$y2 + $dy4}]]
      }
    }
    set memory [trunk_cell ${side1}_${side2}_memory_first $arm $x1 $y2]
    set memory [trunk_cell ${side1}_${side2}_memory $memory $x1 $y2]
    set gate_arm [trunk_cell ${side1}_${side2}_gates $gate_root $center_x $center_y $gate_arm_master]
    lappend nodes [list $memory $x1 $y2 $gate_arm]
  }
}

proc nearest {choices x y} {
  set best {}
  foreach choice $choices {
    lassign $choice net choice_x choice_y
    set distance [expr {abs($x - $choice_x) + abs($y - $choice_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $choice $distance]
    }
  }
  return [lindex $best 0]
}

# Registers go to the nearest tap and SRAM clock pins to the memory net of
# the nearest node, whose two buffers stand for the tap buffer and the first
# level of a register tree. The read registers beside each macro join its
# memory net too: far from the rest of their tap's registers, they hung on
# upper-level buffers over up to 1 mm of wire (470 ps of slew at tt in
# run 08). Each clock gate is fixed at the middle of its
# registers, so that it drives a short wire into its own tree, and is fed by
# the gate arm of the nearest node. The gate arms leave the center one level
# early, because the gate's own delay stands for the tap buffer.
global read_register_names
if {![info exists read_register_names]} {
  set read_register_names {}
}
set memory_nets {}
set tap_sinks {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] getName] in $read_register_names} {
    set net [lindex [nearest $nodes $x $y] 0]
    if {$net ni $memory_nets} {
      lappend memory_nets $net
    }
    $iterm disconnect
    $iterm connect $net
  } else {
    dict lappend tap_sinks [lindex [nearest $taps $x $y] 0] $iterm
  }
}

# A tap with few registers would get a shallow tree and clock them early, so
# its registers join the nearest other tap and its buffer is removed.
set small_taps {}
foreach tap $taps {
  set net [lindex $tap 0]
  if {![dict exists $tap_sinks $net] || [llength [dict get $tap_sinks $net]] < 100} {
    lappend small_taps $tap
  }
}
foreach tap $small_taps {
  set net [lindex $tap 0]
  set taps [lsearch -all -inline -not -exact $taps $tap]
  if {[dict exists $tap_sinks $net]} {
    foreach iterm [dict get $tap_sinks $net] {
      lassign [$iterm getAvgXY] found x y
      dict lappend tap_sinks [lindex [nearest $taps $x $y] 0] $iterm
    }
  }
  dict unset tap_sinks $net
  set driver [[$net getFirstOutput] getInst]
  odb::dbNet_destroy $net
  odb::dbInst_destroy $driver
}
# Each tap stands at the centroid of its registers, where the tree builder
# puts the root of the tap's tree. At the node it drove up to 800 um of wire
# out to that root and made its tap the latest in run 08.
dict for {net iterms} $tap_sinks {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  lassign [clear_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
  set tap [[$net getFirstOutput] getInst]
  $tap setPlacementStatus PLACED
  place_fixed $tap $x $y
}

set gated_nets {}
foreach iterm $gates {
  set gate [$iterm getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  set count 0
  set sum_x 0
  set sum_y 0
  foreach load [$gated_net getITerms] {
    if {![$load isOutputSignal]} {
      lassign [$load getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "clock gate [$gate getName] drives nothing"
  }
  lassign [clear_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
  $iterm disconnect
  if {$count > 500} {
    # a gate with a deep tree of its own gets an arm of its own
    $iterm connect [trunk_cell gate_[llength $gated_nets] $gate_root $center_x $center_y $gate_arm_master]
  } else {
    $iterm connect [lindex [nearest $nodes $x $y] 3]
  }
  place_fixed $gate $x $y
  lappend gated_nets $gated_net
}

set core_clock_nets [concat [lmap tap $taps {lindex $tap 0}] $memory_nets $gated_nets]
