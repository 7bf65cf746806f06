# Two leaf fixes after the tree builder, ahead of timing repair.
#
# Registers off the leaf level. The builder leaves a few registers on a
# buffer above the leaves: beside 8 to 12 clock buffers on an upper-level
# buffer that drives up to 370 fF of wire (run 10: 377 ps of clock slew at
# tt), or alone on a buffer of the level above the leaves. Either way the
# register is clocked a stage early, and such registers were the earliest
# core_clk sinks at every corner. Each moves to the nearest leaf buffer of its
# tree.
#
# SRAM clock pins sharing one driver. A macro's clk0 and clk1 stand on
# opposite sides of it, and the builder gave both one buffer (run 10: 258 fF
# and 416 ps at tt). Each SRAM clock pin of a shared net gets a copy of the
# driver beside it, at the same level of the tree, fed from the driver's
# input net, and the last pin gets the driver itself beside it.
global block clock_leaves_count
set block [ord::get_db_block]

proc clock_leaves_is_tree_buffer {inst} {
  string match clkbuf_* [$inst getName]
}

proc clock_leaves_is_register {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match *dlclkp* $master]} {
    return 0
  }
  expr {[[$iterm getMTerm] getName] in {CLK GATE GATE_N}}
}

# The root of a buffer's tree: the net above its first tree buffer, driven by
# a trunk tap, a clock gate or a clock mux.
proc clock_leaves_root {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![clock_leaves_is_tree_buffer [$output getInst]]} {
      return $net
    }
    set net [[[$output getInst] findITerm A] getNet]
  }
}

# the leaf buffers (clkbuf_leaf_*) below a root net
proc clock_leaves_of {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach load [$current getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[clock_leaves_is_tree_buffer $inst]} {
        if {[string match clkbuf_leaf_* [$inst getName]]} {
          lappend leaves $inst
        } else {
          lappend pending [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return $leaves
}

# a new leaf buffer between a tree buffer and some of its registers, at their centroid
proc clock_leaves_insert {driver registers master} {
  global block clock_leaves_count
  incr clock_leaves_count
  set inst [odb::dbInst_create $block $master clkbuf_leaf_stage_$clock_leaves_count]
  set net [odb::dbNet_create $block clknet_leaf_stage_$clock_leaves_count]
  $net setSigType CLOCK
  [$inst findITerm A] connect [[$driver findITerm X] getNet]
  [$inst findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $registers]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  return $net
}

# A register on a tree buffer other than a leaf buffer, in a tree that has
# leaf buffers, is a stage early: besides the upper-level buffers above, the
# builder leaves single registers on a buffer of the level above the leaves
# (run 10: the earliest core_clk sink at every corner after the first fix).
# Each such register moves to the nearest leaf buffer of its tree.
set moved 0
set inserted 0
set clock_leaves_count 0
set leaves_of [dict create]
foreach inst [$block getInsts] {
  if {![clock_leaves_is_tree_buffer $inst] || [string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers {}
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && [clock_leaves_is_register $load]} {
      lappend registers $load
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set root [clock_leaves_root $inst]
  set key [$root getName]
  if {![dict exists $leaves_of $key]} {
    dict set leaves_of $key [clock_leaves_of $root]
  }
  set leaves [dict get $leaves_of $key]
  if {[llength $leaves] == 0} {
    continue
  }
  # a buffer that drives no tree buffer is a leaf one level up: a new leaf
  # buffer below it takes its registers
  set children [lmap load [$net getITerms] {expr {![$load isOutputSignal] && [clock_leaves_is_tree_buffer [$load getInst]] ? $load : [continue]}}]
  if {[llength $children] == 0} {
    clock_leaves_insert $inst $registers [[lindex $leaves 0] getMaster]
    incr inserted
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $leaf $distance]
      }
    }
    $iterm disconnect
    $iterm connect [[[lindex $best 0] findITerm X] getNet]
    incr moved
  }
}
utl::info FLW 730 "clock_leaves: $moved registers moved from upper-level buffers to leaf buffers, $inserted leaf buffers inserted below buffers one level up"

# Equal stage counts below the core_clk taps. The builder gives a tap with
# few or close registers a shallower tree: in run 10 the west-south-west-south
# tap's registers were two buffers below it and clocked about 0.3 ns before
# those of the taps with three at every corner. Such a tap gets a buffer
# beside it for each missing stage.
proc clock_leaves_depth {net} {
  set depth 0
  set level [list $net]
  while {1} {
    set next {}
    set registers 0
    foreach current $level {
      foreach load [$current getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        if {[clock_leaves_is_tree_buffer [$load getInst]]} {
          lappend next [[[$load getInst] findITerm X] getNet]
        } elseif {[clock_leaves_is_register $load]} {
          incr registers
        }
      }
    }
    if {[llength $next] == 0} {
      return $depth
    }
    incr depth
    set level $next
  }
}
set tap_depths {}
set gate_depths {}
foreach inst [$block getInsts] {
  if {[regexp {^core_trunk_(west|east)_(south|north)_(west|east)_(south|north)$} [$inst getName]]} {
    set net [[$inst findITerm X] getNet]
    lappend tap_depths [list $inst $net [clock_leaves_depth $net]]
  } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
    # A core_clk clock gate on a gate arm stands for a tap (clock_trunk.tcl),
    # and the small gated trees got a level fewer than the taps' (run 10: the
    # 30-register word gates, 0.5 ns before the latest sinks at ss).
    set clock [[$inst findITerm CLK] getNet]
    set arm [$clock getFirstOutput]
    if {$arm ne "NULL" && [string match core_trunk_* [[$arm getInst] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      lappend gate_depths [list $inst $net [clock_leaves_depth $net]]
    }
  }
}
if {[llength $tap_depths] == 0} {
  error "clock_leaves: no core_clk tap found"
}
# the depth that most taps have, so that one odd deep tap does not deepen all
set counts [dict create]
foreach tap $tap_depths {
  dict incr counts [lindex $tap 2]
}
set pairs [lmap {depth count} $counts {list $depth $count}]
set deepest [lindex [lsort -integer -index 1 -decreasing [lsort -integer -index 0 -decreasing $pairs]] 0 0]
set stages 0
foreach tap [concat $tap_depths $gate_depths] {
  lassign $tap inst net depth
  for {} {$depth < $deepest} {incr depth} {
    incr clock_leaves_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] \
      clkbuf_tap_stage_$clock_leaves_count]
    set below [odb::dbNet_create $block clknet_tap_stage_$clock_leaves_count]
    $below setSigType CLOCK
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        $load disconnect
        $load connect $below
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $below
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr stages
    set net $below
  }
}
utl::info FLW 733 "clock_leaves: [llength $tap_depths] core_clk taps, most of them $deepest tree buffers deep, and [llength $gate_depths] clock gates; $stages buffers added below shallower ones"

set copies 0
set split_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
    if {[llength $loads] < 2} {
      continue
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      error "clock_leaves: SRAM clock net [$net getName] has no driver"
    }
    set driver [$output getInst]
    if {[$driver findITerm A] eq "NULL"} {
      utl::warn FLW 732 "clock_leaves: [$iterm getInst] [[$iterm getMTerm] getName] shares [$driver getName], which has no A input"
      continue
    }
    set input [[$driver findITerm A] getNet]
    lappend split_nets $net
    set name [$inst getName]_[[$iterm getMTerm] getName]
    set copy [odb::dbInst_create $block [$driver getMaster] ${name}_clock_driver]
    set copy_net [odb::dbNet_create $block ${name}_clock]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $copy_net
    $iterm disconnect
    $iterm connect $copy_net
    lassign [$iterm getAvgXY] found x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
}
# the pin left on a shared driver gets that driver beside it
foreach net [lsort -unique $split_nets] {
  set loads [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    lassign [[lindex $loads 0] getAvgXY] found x y
    set driver [[$net getFirstOutput] getInst]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  }
}
utl::info FLW 731 "clock_leaves: $copies SRAM clock pins given a driver of their own"

# Leaf buffers over the clock-pin slew. A clkbuf_16 that drives registers
# alone over more than 125 fF on the flow's estimate gave its registers more
# than 150 ps of clock slew at tt (run 10: leaf buffers with 30 registers at
# about 180 fF, about 200 ps). Its registers are halved across the longer side
# of their box, and a copy of the buffer on the same input net takes the far
# half, so that both halves keep the stage count of the tree.
estimate_parasitics -placement
set scene [sta::find_scene slow]
set split 0
foreach cell [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__clkbuf_16"] {
  set inst [sta::sta_to_db_inst $cell]
  if {![clock_leaves_is_tree_buffer $inst]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  # the builder's dummy loads (clkload*) stay with the buffer
  set loads [lmap load [$net getITerms] \
    {expr {[$load isOutputSignal] || [string match clkload* [[$load getInst] getName]] ? [continue] : $load}}]
  if {[llength $loads] < 4 || [llength [lmap load $loads {expr {[clock_leaves_is_register $load] ? [continue] : $load}}]] > 0} {
    continue
  }
  set sta_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set load_ff [expr {[$sta_net capacitance $scene max] * 1e15}]
  if {$load_ff <= 125} {
    continue
  }
  set points [lmap load $loads {lassign [$load getAvgXY] found x y; list $load $x $y}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  incr clock_leaves_count
  set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$clock_leaves_count]
  set copy_net [odb::dbNet_create $block clknet_split_$clock_leaves_count]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] target [list $inst $copy] {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      lassign $point load x y
      if {$target eq $copy} {
        $load disconnect
        $load connect $copy_net
      }
      incr sum_x $x
      incr sum_y $y
    }
    $target setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $target setPlacementStatus PLACED
  }
  incr split
}
utl::info FLW 734 "clock_leaves: $split leaf buffers over 125 fF split in two"
