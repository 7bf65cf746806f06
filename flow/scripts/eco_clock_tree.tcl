# Late core_clk branches on the routed database. Runs 11 to 13 met the core_clk
# tree at tt and ff but read 3.735 ns of insertion and 0.770 ns of skew at ss,
# with every late sink below a clock buffer that drives 250 to 430 fF of wire
# (0.53 to 0.64 ns at ss, and a slow edge into the leaves), and 0.56 ns in the
# clock mux ahead of both trunk roots.
#
# The clock mux gets the next drive strength, and the early branches a weaker
# root. Each core_clk driver over
# ECO_TREE_LOAD fF whose sinks all arrive in the late part of the tree (later
# than the earliest sink plus half the skew bound, at ss without derates) has
# its loads split in two by position, and a copy beside it drives the far
# half. Drivers above early sinks stay as they are, so the
# early side of the tree does not move, and so do drivers of fewer than six
# loads: their wire runs to a distant group, and a copy would only move it
# onto the net above.
global block
set tree_load [expr {[info exists ::env(ECO_TREE_LOAD)] ? $::env(ECO_TREE_LOAD) : 240}]
set tree_margin 0.3
set tree_fanout 6
set ::eco_tree_splits {}
set ::eco_tree_joined {}

# clock mux
set mux [$block findInst u_core_clock_mux/u_mux]
if {$mux eq "NULL"} {
  error "eco: no core clock mux u_core_clock_mux/u_mux"
}
if {[[$mux getMaster] getName] eq "sky130_fd_sc_hd__mux2_4"} {
  $mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
  # the trunk script leaves the mux FIRM, and the wider cell must be legalized
  $mux setPlacementStatus PLACED
  utl::info FLW 740 "eco: core clock mux to sky130_fd_sc_hd__mux2_8"
}

# core_clk sink arrivals at ss without derates, the drivers above each sink,
# and the branch that each sink hangs from (its trunk tap or clock gate)
proc tree_arrivals {pins} {
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -late 1.0 -net_delay
  sta::worst_slack_cmd max
  set result {}
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
        lappend result [list $pin [expr {[$path arrival] * 1e9}] [$path pins]]
      }
    }
    $paths finish
  }
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -late 1.05 -net_delay
  return $result
}

set tree_sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend tree_sinks $pin
  }
}
set tree_arrivals {}
array unset tree_min
array unset tree_max
array unset tree_output
array unset branch_sinks
foreach item [tree_arrivals $tree_sinks] {
  lassign $item pin arrival path_pins
  lappend tree_arrivals $arrival
  set branch ""
  for {set i 1} {$i < [llength $path_pins] - 1} {incr i 2} {
    set output_pin [lindex $path_pins $i]
    set driver [[[sta::sta_to_db_pin $output_pin] getInst] getName]
    set tree_output($driver) $output_pin
    if {![info exists tree_min($driver)] || $arrival < $tree_min($driver)} {
      set tree_min($driver) $arrival
    }
    if {![info exists tree_max($driver)] || $arrival > $tree_max($driver)} {
      set tree_max($driver) $arrival
    }
    if {$branch eq "" && ([string match core_trunk_* $driver] || [string match *u_gate $driver])} {
      set branch $driver
      lappend branch_sinks($branch) $pin
    }
  }
}
if {[llength $tree_arrivals] == 0} {
  error "eco: no core_clk sink arrival at the slow corner"
}
set earliest [tcl::mathfunc::min {*}$tree_arrivals]
set latest [tcl::mathfunc::max {*}$tree_arrivals]
utl::info FLW 741 [format "eco: core_clk at ss before the tree edits: %d sinks, %.3f to %.3f ns" \
  [llength $tree_arrivals] $earliest $latest]

set scene [sta::find_scene slow]

# Early branches. A branch whose earliest sink is less than tree_raise after the
# tree's earliest gets a weaker root (its trunk tap buffer or its clock gate):
# the strongest that brings that sink to the mark while its latest sink stays
# within the skew bound less a margin of the mark. Resizing keeps the extracted
# wiring, so each choice is timed as it is made.
set tree_raise 0.06
set mark [expr {$earliest + $tree_raise}]
set bound [expr {$mark + 0.4}]
set weaker {
  sky130_fd_sc_hd__clkbuf_16 {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
  sky130_fd_sc_hd__sdlclkp_4 {sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
}
set raised 0
foreach branch [lsort [array names branch_sinks]] {
  if {$tree_min($branch) >= $mark} {
    continue
  }
  set inst [$block findInst $branch]
  set original [[$inst getMaster] getName]
  if {![dict exists $weaker $original]} {
    continue
  }
  set chosen $original
  set chosen_low $tree_min($branch)
  foreach candidate [dict get $weaker $original] {
    $inst swapMaster [[ord::get_db] findMaster $candidate]
    set times [lmap item [tree_arrivals $branch_sinks($branch)] {lindex $item 1}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$high > $bound} {
      break
    }
    set chosen $candidate
    set chosen_low $low
    if {$low >= $mark} {
      break
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $chosen]

  # a root at its weakest that leaves the branch early: its one tree buffer below too
  set below [[[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getNet] getITerms]
  set below [lmap iterm $below {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {$chosen_low < $mark && $chosen eq [lindex [dict get $weaker $original] end]
      && [llength $below] == 1 && [[[lindex $below 0] getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16"} {
    set child [lindex $below 0]
    foreach candidate [dict get $weaker sky130_fd_sc_hd__clkbuf_16] {
      $child swapMaster [[ord::get_db] findMaster $candidate]
      set times [lmap item [tree_arrivals $branch_sinks($branch)] {lindex $item 1}]
      if {[tcl::mathfunc::max {*}$times] > $bound} {
        $child swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
        break
      }
      set chosen_low [tcl::mathfunc::min {*}$times]
      utl::info FLW 746 [format "eco: %s below %s to %s, earliest sink %.3f ns" [$child getName] $branch $candidate $chosen_low]
      if {$chosen_low >= $mark} {
        break
      }
    }
  }
  if {$chosen ne $original} {
    $inst setPlacementStatus PLACED
    incr raised
    utl::info FLW 744 [format "eco: %s %s to %s, earliest sink %.3f to %.3f ns" \
      $branch $original $chosen $tree_min($branch) $chosen_low]
  }
}
utl::info FLW 745 "eco: $raised early core_clk branches given a weaker root"

# Extra levels on late branches. A clock buffer that drives one or two other
# clock buffers and under 30 fF, with every sink below it later than the
# tree's earliest plus the skew bound less a margin, is a stage that only part
# of a branch passes through (the read-data registers of the history banks):
# it is removed and its loads join its input net.
set removed 0
foreach driver [lsort [array names tree_min]] {
  set inst [$block findInst $driver]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"
      || $tree_min($driver) < $earliest + 0.55} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set loads {}
  set others 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "A" && [string match *clkbuf_16 [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    } elseif {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      incr others
    }
  }
  set load [expr {[[get_nets -of_objects $tree_output($driver)] capacitance $scene max] * 1e15}]
  if {$others > 0 || [llength $loads] == 0 || [llength $loads] > 2 || $load >= 30} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  lappend ::eco_tree_joined [list $input [$output getName]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  # the net's antenna diodes go with it; the new wiring gets its own
  foreach iterm [$output getITerms] {
    set other [$iterm getInst]
    $iterm disconnect
    if {$other ne $inst} {
      odb::dbInst_destroy $other
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
  utl::info FLW 747 [format "eco: %s (%d loads, %.0f fF, sinks %.3f to %.3f ns) removed" $driver [llength $loads] $load $tree_min($driver) $tree_max($driver)]
}
utl::info FLW 748 "eco: $removed extra core_clk levels removed"

# drivers to split
set split_drivers {}
foreach driver [array names tree_min] {
  set inst [$block findInst $driver]
  if {$inst eq "NULL" || [$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL" && [$inst findITerm Y] eq "NULL"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ni {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16}} {
    continue
  }
  if {$tree_min($driver) < $earliest + $tree_margin} {
    continue
  }
  set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
  set load [expr {[[get_nets -of_objects $tree_output($driver)] capacitance $scene max] * 1e15}]
  if {$load > $tree_load} {
    lappend split_drivers [list $inst $output $load]
  }
}

set copies 1
foreach item [lsort -index 0 $split_drivers] {
  lassign $item inst output load
  set net [[$inst findITerm $output] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] < $tree_fanout} {
    continue
  }
  set xs [lmap point $loads {lindex $point 1}]
  set ys [lmap point $loads {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  while {[$block findInst clk_eco_tree_$copies] ne "NULL" || [$block findNet clknet_eco_tree_$copies] ne "NULL"} {
    incr copies
  }
  set copy [odb::dbInst_create $block [$inst getMaster] clk_eco_tree_$copies]
  set copy_net [odb::dbNet_create $block clknet_eco_tree_$copies]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm $output] connect $copy_net
  foreach point [lrange $loads $half end] {
    lassign $point iterm x y
    $iterm disconnect
    $iterm connect $copy_net
  }
  # The copy stands beside the original, so the wire to the far half stays on a split net.
  # Placed at that half's centroid in run 20, the copies put that wire on the net above:
  # clkbuf_0_u_tracks/pair_clk went from 135 to 349 fF (0.536 ns edge at ss), and the latest
  # pair sink went from 3.419 to 3.619 ns.
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  lappend ::eco_tree_splits [list $inst $copy]
  utl::info FLW 742 [format "eco: %s (%.0f fF, sinks %.3f to %.3f ns) split, %d of %d loads to clk_eco_tree_%d" \
    [$inst getName] $load $tree_min([$inst getName]) $tree_max([$inst getName]) \
    [expr {[llength $loads] - $half}] [llength $loads] $copies]
}
utl::info FLW 743 "eco: [llength $::eco_tree_splits] core_clk drivers over $tree_load fF above late sinks split in two"
