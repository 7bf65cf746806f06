# Early core_clk branches on the routed database (the ECO stage's second round).
#
# Run 14's first round brought the core_clk tree at ss to 2.829 to 3.471 ns: its
# insertion met 3.5 ns and its skew missed 0.6 ns by 0.042 ns. The late side is a
# spread of taps and gated branches; the early side is a few trunk arms whose
# sinks arrive well before the rest. This step reads the first round's database
# with its own extraction, so that every arrival is a routed one, and slows the
# early branches from the top of the tree down by resizing: a cell whose earliest
# sink arrives before the mark (the tree's latest sink less ECO_EARLY_SKEW) takes
# the weaker master that brings that sink to the mark while its latest sink stays
# ahead of the tree's latest and of the ceiling. A cell whose own spread leaves no such master keeps
# the weakest that fits, and its cells below are taken in turn.
#
# Sinks are those of scripts/clock_trees.tcl: register and SRAM clock pins, clock
# gates left out, at ss without derates.
global block
# Sign-off read run 20's earliest sink 0.066 ns before this step's own figure (2.936 against
# 3.002 ns, on the weakened core_trunk_west_south branches after routing), so the mark keeps
# that much below the 0.55 ns that the tree aims for.
set early_skew [expr {[info exists ::env(ECO_EARLY_SKEW)] ? $::env(ECO_EARLY_SKEW) : 0.48}]
# a slowed branch's latest sink stays this far ahead of the tree's latest
set early_guard 0.01
# No slowed branch ends after ECO_CEILING either. Bound only by the tree's latest sink, run 20's
# step took the history read registers below core_trunk_east_south from 3.316 to 3.586 ns, up to the
# u_tracks pair sinks at 3.619 ns that the first round had left over the 3.5 ns insertion target.
set early_ceiling [expr {[info exists ::env(ECO_CEILING)] ? $::env(ECO_CEILING) : 3.40}]

set early_sinks {}
foreach pin [all_registers -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match "*dlclkp*" $ref] && ![string match "sky130_sram_*" $ref]} {
    lappend early_sinks $pin
  }
}
set early_srams [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"]
if {[llength $early_srams] != 14} {
  error "eco: [llength $early_srams] SRAM clock pins found, where seven SRAMs have 14"
}
lappend early_sinks {*}$early_srams

# core_clk arrivals at ss without derates: a list of sink, arrival (ns) and the
# names of the cells above it, from its own driver to the root
proc early_arrivals {pins} {
  sta::worst_slack_cmd max
  set result {}
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
        set path_pins [$path pins]
        set cells {}
        for {set i 1} {$i < [llength $path_pins] - 1} {incr i 2} {
          set output [lindex $path_pins $i]
          set cell [[[sta::sta_to_db_pin $output] getInst] getName]
          set ::early_output($cell) $output
          lappend cells $cell
        }
        lappend result [list $pin [expr {[$path arrival] * 1e9}] $cells]
      }
    }
    $paths finish
  }
  return $result
}

proc early_span {items} {
  set times [lmap item $items {lindex $item 1}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The step reads arrivals without the late derates. They are taken off once for the whole step and put back
# at its end: taken off and put back around each reading, they made every reading a full timing update, and
# the step took 97 minutes in run 22. Only delays are derated, so the slews that the step also reads are the
# same either way; on run 22's first-round database both ways gave the same arrivals and slews after a
# resize, in 1.4 to 1.8 s a reading against 5.5 to 7.4 s.
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay
set items [early_arrivals $early_sinks]
if {[llength $items] == 0} {
  error "eco: no core_clk sink arrival at the slow corner"
}
set late_items $items
lassign [early_span $items] earliest latest
set early_mark [expr {$latest - $early_skew}]
set early_cap [expr {min($latest, $early_ceiling) - $early_guard}]
utl::info FLW 750 [format "eco: core_clk at ss before the early-branch step: %d sinks, %.3f to %.3f ns, mark %.3f ns, cap %.3f ns" \
  [llength $items] $earliest $latest $early_mark $early_cap]

# the tree: sinks below each cell, and each cell's cells below
array unset early_below
array unset early_children
set early_root ""
foreach item $items {
  lassign $item pin arrival cells
  foreach cell $cells {
    lappend early_below($cell) $pin
  }
  foreach lower [lrange $cells 0 end-1] upper [lrange $cells 1 end] {
    if {![info exists early_children($upper)] || $lower ni $early_children($upper)} {
      lappend early_children($upper) $lower
    }
  }
  if {$early_root eq ""} {
    set early_root [lindex $cells end]
  } elseif {$early_root ne [lindex $cells end]} {
    error "eco: core_clk has two roots, $early_root and [lindex $cells end]"
  }
}

# Weaker masters of each clock cell, from the least delay to the most. Resizing keeps
# every net and its extracted wiring, so each choice is timed as it is made; a buffer
# inserted ahead of a cell was tried first, and reconnecting the trunk's nets dropped
# their extracted wiring from the timing, which read their other branches up to
# 0.05 ns early.
set early_weaker {
  sky130_fd_sc_hd__clkbuf_ {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
  sky130_fd_sc_hd__clkinv_ {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
    sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_1}
  sky130_fd_sc_hd__sdlclkp_ {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
}
dict for {prefix masters} $early_weaker {
  foreach master $masters {
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      error "eco: no master $master"
    }
  }
}
proc early_candidates {master} {
  global early_weaker
  dict for {prefix masters} $early_weaker {
    set index [lsearch -exact $masters $master]
    if {$index >= 0} {
      return [lrange $masters $index+1 end]
    }
  }
  return {}
}

# the trunk's cells are dont_touch, which bars resizing them
proc early_swap {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $held
}

# slew at ss (the larger of rise and fall, in ns)
proc early_slew {pin} {
  return [get_property $pin slew_max]
}
proc early_sink_slew {pins} {
  return [tcl::mathfunc::max 0 {*}[lmap pin $pins {early_slew $pin}]]
}
# The sinks' clock slew is held to 150 ps at tt: no branch's sinks may get a slower
# edge at ss than the slowest sink has now. A resized cell's own output edge stays
# within ECO_EARLY_SLEW at ss, so that the trunk keeps sharp edges.
set early_sink_limit [early_sink_slew $early_sinks]
set early_cell_limit [expr {[info exists ::env(ECO_EARLY_SLEW)] ? $::env(ECO_EARLY_SLEW) : 0.4}]
set early_slews [sta::max_slew_violation_count]
utl::info FLW 754 [format "eco: slowest core_clk sink edge at ss %.3f ns, resized cells' edges held within %.3f ns" \
  $early_sink_limit $early_cell_limit]

# A cell that drives sinks itself (a leaf) keeps its drive. Any other cell on an
# early branch has each weaker master timed, and takes the one with the least delay
# that brings its earliest sink to the mark, or failing that the one that brings it
# nearest, among those that keep its latest sink ahead of the cap and add no slew
# violation and no slower edge. Its cells below are then taken in turn, on the new
# arrivals.
set early_resized {}
set early_left {}
proc early_visit {cell} {
  global early_below early_children early_mark early_cap early_resized early_left early_slews
  global early_sink_limit early_cell_limit block
  lassign [early_span [early_arrivals $early_below($cell)]] low high
  if {$low >= $early_mark} {
    return
  }
  set inst [$block findInst $cell]
  set leaf [expr {![info exists early_children($cell)]}]
  set output $::early_output($cell)
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] in {CLK clk0 clk1}
            && ![string match *dlclkp* [[[$load getInst] getMaster] getName]]} {
          set leaf 1
        }
      }
    }
  }
  set original [[$inst getMaster] getName]
  set chosen $original
  set chosen_span [list $low $high]
  if {!$leaf} {
    foreach candidate [early_candidates $original] {
      early_swap $inst $candidate
      lassign [early_span [early_arrivals $early_below($cell)]] new_low new_high
      if {$new_high > $early_cap || [sta::max_slew_violation_count] > $early_slews
          || [early_slew $output] > $early_cell_limit
          || [early_sink_slew $early_below($cell)] > $early_sink_limit} {
        continue
      }
      set chosen_low [lindex $chosen_span 0]
      if {$new_low >= $early_mark ? ($chosen_low < $early_mark || $new_low < $chosen_low) : $new_low > $chosen_low} {
        set chosen $candidate
        set chosen_span [list $new_low $new_high]
      }
    }
    early_swap $inst $chosen
  }
  if {$chosen ne $original} {
    $inst setPlacementStatus PLACED
    lappend early_resized [list $cell $original $chosen $low $high {*}$chosen_span]
    utl::info FLW 751 [format "eco: %s %s to %s, %d sinks %.3f to %.3f ns, now %.3f to %.3f ns" \
      $cell $original $chosen [llength $early_below($cell)] $low $high {*}$chosen_span]
    if {[lindex $chosen_span 0] >= $early_mark} {
      return
    }
  }
  if {![info exists early_children($cell)]} {
    lappend early_left [list $cell {*}$chosen_span]
    utl::info FLW 752 [format "eco: %s left early, %d sinks %.3f to %.3f ns" $cell [llength $early_below($cell)] {*}$chosen_span]
    return
  }
  foreach child [lsort $early_children($cell)] {
    early_visit $child
  }
}
# A resized cell's input load changes, and with it its siblings' arrivals: a second
# pass takes the branches that the first left before the mark.
for {set pass 1} {$pass <= 2} {incr pass} {
  set count [llength $early_resized]
  early_visit $early_root
  lassign [early_span [early_arrivals $early_sinks]] earliest latest
  utl::info FLW 755 [format "eco: early-branch pass %d, core_clk at ss %.3f to %.3f ns" $pass $earliest $latest]
  if {$earliest >= $early_mark || [llength $early_resized] == $count} {
    break
  }
}

lassign [early_span [early_arrivals $early_sinks]] earliest latest
utl::info FLW 753 [format "eco: %d core_clk cells on early branches resized, %d left early; at ss on the first round's wiring %.3f to %.3f ns (skew %.3f)" \
  [llength $early_resized] [llength $early_left] $earliest $latest [expr {$latest - $earliest}]]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Late branches on the first round's wiring. The first round splits clock drivers above late sinks
# by their load on the routed database, before its own leaf splits and reroute. In runs 22 and 23
# that reroute took u_clusters/u_delay/l2_cluster[176] from under 3.481 ns to 3.544 ns at ss: its
# leaf's parent, clkbuf_1_1__f_u_clusters/u_delay/output_clk, drove 196 fF on the final database,
# and the later rounds, which reroute the block again each time, left the sink at 3.491 and 3.521 ns
# against the 3.5 ns target. Here, on the routed and extracted wiring, every clock buffer or
# inverter of the tree (dont_touch trunk cells left out) above a sink later than ECO_LATE_MARK
# (3.40 ns, the ceiling of the early branches) that drives over ECO_LATE_LOAD fF (120) and six
# loads or more has its loads split in two by position, and a copy beside it drives the far half,
# as the first round does. The arrivals are those read before the early-branch step, which leaves
# these sinks alone (they lie above its ceiling).
set late_mark [expr {[info exists ::env(ECO_LATE_MARK)] ? $::env(ECO_LATE_MARK) : $early_ceiling}]
set late_load [expr {[info exists ::env(ECO_LATE_LOAD)] ? $::env(ECO_LATE_LOAD) : 120}]
set late_drivers {}
foreach item $late_items {
  lassign $item pin arrival cells
  if {$arrival <= $late_mark} {
    continue
  }
  foreach cell $cells {
    if {[dict exists $late_drivers $cell]} {
      dict set late_drivers $cell [expr {max([dict get $late_drivers $cell], $arrival)}]
    } else {
      dict set late_drivers $cell $arrival
    }
  }
}
set late_split 0
set copies 1
foreach cell [lsort [dict keys $late_drivers]] {
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || [$inst isDoNotTouch]
      || [[$inst getMaster] getName] ni {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16}} {
    continue
  }
  set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
  set load [expr {[[get_nets -of_objects $::early_output($cell)] capacitance [sta::find_scene slow] max] * 1e15}]
  if {$load <= $late_load} {
    continue
  }
  set net [[$inst findITerm $output] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] < 6} {
    continue
  }
  set xs [lmap point $loads {lindex $point 1}]
  set ys [lmap point $loads {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  while {[$block findInst clk_eco_late_$copies] ne "NULL" || [$block findNet clknet_eco_late_$copies] ne "NULL"} {
    incr copies
  }
  set copy [odb::dbInst_create $block [$inst getMaster] clk_eco_late_$copies]
  set copy_net [odb::dbNet_create $block clknet_eco_late_$copies]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm $output] connect $copy_net
  foreach point [lrange $loads $half end] {
    lassign $point iterm x y
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  incr late_split
  utl::info FLW 756 [format "eco: %s (%.0f fF, latest sink %.3f ns) split, %d of %d loads to clk_eco_late_%d" \
    $cell $load [dict get $late_drivers $cell] [expr {[llength $loads] - $half}] [llength $loads] $copies]
}
utl::info FLW 757 "eco: $late_split core_clk drivers over $late_load fF above sinks later than $late_mark ns split in two"
