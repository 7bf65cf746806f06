proc stop {message} {
  puts "CLOCK TREES ERROR $message"
  exit 1
}

if {[catch {

set root [file dirname [file dirname [file normalize [info script]]]]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) \
  : "$root/build/flow/results/sky130hd/octant_concentrator/eco/6_final.odb"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) \
  : "$root/build/signoff/octant_concentrator/parasitics"}]
if {![info exists ::env(PDK_ROOT)]} {
  stop "PDK_ROOT is not set"
}
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set memories $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
# ESTIMATE=placement judges an unrouted database (the clock tree stage) on the
# flow's placement estimate of the wires, in place of sign-off's parasitics.
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : ""}]
if {$estimate ni {"" placement}} {
  stop "ESTIMATE is '$estimate', where only 'placement' is known"
}
set inputs [expr {$estimate eq "" ? [concat $odb [lmap corner $corners {file join $spef_dir $corner.spef}]] : $odb}]
foreach file $inputs {
  if {![file exists $file]} {
    stop "no $file"
  }
}

# every corner in one session, SRAMs by their typical view
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cells/sky130_fd_sc_hd__$corner.lib
  foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty -corner $corner $memories/${macro}_TT_1p8V_25C.lib
  }
}
read_db $odb
if {$estimate eq ""} {
  foreach corner $corners {
    read_spef -corner $corner [file join $spef_dir $corner.spef]
  }
} else {
  if {![info exists ::env(FLOW_HOME)] || ![file exists $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl]} {
    stop "ESTIMATE needs FLOW_HOME with the platform's wire RC (platforms/sky130hd/setRC.tcl)"
  }
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  puts "wires from the placement estimate, not from extraction"
}

# The functional clocks as signed off, with propagated trees. The trees are measured without
# the derates, which would add 10% of the insertion delay to every skew.
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
unset_timing_derate
if {$estimate ne ""} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Sinks are register and SRAM clock pins, clock gates left out. The SRAM
# clock pins are among the registers' too, so they are taken once, below.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match "*dlclkp*" $ref] && ![string match "sky130_sram_*" $ref]} {
    lappend sinks $pin
  }
}
set sram_count 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"] {
  lappend sinks $pin
  incr sram_count
}
if {$sram_count != 14} {
  stop "$sram_count SRAM clock pins found, where seven SRAMs have 14"
}

# late rising arrival of each sink, by clock and corner, and the cells above it
sta::worst_slack_cmd max
foreach pin $sinks {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set reached 0
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      continue
    }
    set reached 1
    set arrival [expr {[$path arrival] * 1e9}]
    lappend arrivals($clock,$corner) $arrival
    set arrival_at($clock,$corner,$name) $arrival
    if {[info exists chain($clock,$name)]} {
      continue
    }

    # the path runs from the sink through the output and input of each cell to the port
    set path_pins [$path pins]
    if {[llength $path_pins] < 4 || [llength $path_pins] % 2} {
      stop "clock path of $clock to $name is not a chain of cells"
    }
    set cells {}
    for {set i 1} {$i < [llength $path_pins] - 1} {incr i 2} {
      set output [lindex $path_pins $i]
      set iterm [sta::sta_to_db_pin $output]
      if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
        stop "clock path of $clock to $name has [get_full_name $output] where a cell output belongs"
      }
      set cell [regsub {/[^/]+$} [get_full_name $output] {}]
      set master($cell) [[[$iterm getInst] getMaster] getName]
      set output_pin($cell) $output
      lappend cells $cell
    }
    set chain($clock,$name) $cells
    set sink_pin($name) $pin
    lappend tree_sinks($clock) $name
  }
  $paths finish
  if {!$reached} {
    stop "no propagated clock reaches $name"
  }
}

set trees {core_clk 0.6 3.5 ro_clk {} {}}
for {set link 0} {$link < 10} {incr link} {
  lappend trees rx_clk$link 0.5 3.0
}

set missed 0
puts [format "%-9s %-13s %6s %9s %9s %9s  %s" tree corner sinks "min ns" "max ns" "skew ns" verdict]
foreach {clock skew_limit insertion_limit} $trees {
  foreach corner $corners {
    if {![info exists arrivals($clock,$corner)]} {
      stop "no sink of $clock has a propagated arrival at $corner"
    }
    set times $arrivals($clock,$corner)
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set skew [expr {$latest - $earliest}]
    if {$skew_limit eq ""} {
      set verdict "no target"
    } elseif {$skew > $skew_limit || $latest > $insertion_limit} {
      set verdict "MISS (limits $skew_limit skew, $insertion_limit insertion)"
      incr missed
    } else {
      set verdict pass
    }
    puts [format "%-9s %-13s %6d %9.3f %9.3f %9.3f  %s" $clock $corner [llength $times] $earliest $latest $skew $verdict]
  }
}

# A sink hangs from the nearest clock gate or core_clk trunk cell above it. In
# a tree with neither, its branch is the cell below the first net that feeds
# more than one cell.
foreach {clock skew_limit insertion_limit} $trees {
  foreach name $tree_sinks($clock) {
    set down [lreverse $chain($clock,$name)]
    foreach upper [lrange $down 0 end-1] lower [lrange $down 1 end] {
      if {![info exists children($clock,$upper)] || $lower ni $children($clock,$upper)} {
        lappend children($clock,$upper) $lower
      }
    }
  }
  set branches($clock) {}
  foreach name $tree_sinks($clock) {
    set cells $chain($clock,$name)
    set level -1
    for {set i 0} {$i < [llength $cells]} {incr i} {
      set cell [lindex $cells $i]
      if {[string match *dlclkp* $master($cell)] || [string match core_trunk_* $cell]} {
        set level $i
        break
      }
    }
    if {$level < 0} {
      set level 0
      for {set i [expr {[llength $cells] - 1}]} {$i > 0} {incr i -1} {
        if {[llength $children($clock,[lindex $cells $i])] > 1} {
          set level [expr {$i - 1}]
          break
        }
      }
    }
    set branch [lindex $cells $level]
    set branch_of($clock,$name) $branch
    set depth($clock,$name) $level
    if {$branch ni $branches($clock)} {
      lappend branches($clock) $branch
      set fed_by($clock,$branch) [expr {$level + 1 < [llength $cells] ? [lindex $cells $level+1] : "-"}]
      set branch_cells($clock,$branch) {}
    }
    lappend branch_sinks($clock,$branch) $name
    foreach cell [lrange $cells 0 $level] {
      if {$cell ni $branch_cells($clock,$branch)} {
        lappend branch_cells($clock,$branch) $cell
      }
    }
  }
}

# reach of each branch net, from its driver to the farthest load
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {clock skew_limit insertion_limit} $trees {
  foreach branch $branches($clock) {
    set iterm [sta::sta_to_db_pin $output_pin($branch)]
    lassign [$iterm getAvgXY] found x y
    set reach 0
    foreach receiver [[$iterm getNet] getITerms] {
      if {[$receiver getIoType] ne "OUTPUT"} {
        lassign [$receiver getAvgXY] found load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
      }
    }
    set reach_of($clock,$branch) [expr {double($reach) / $dbu}]
  }
}

proc branch_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  foreach rise_fall {rise fall} {
    set paths [$vertex path_iterator $rise_fall max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        set arrival [expr {[$path arrival] * 1e9}]
        $paths finish
        return $arrival
      }
    }
    $paths finish
  }
  stop "no propagated arrival of $clock at [get_full_name $pin] at $corner"
}

proc load_capacitance {pin corner} {
  set net [get_nets -of_objects $pin]
  if {[llength $net] != 1} {
    stop "[get_full_name $pin] drives no single net"
  }
  return [expr {[$net capacitance [sta::find_scene $corner] max] * 1e15}]
}

# earliest and latest sink of each tree
puts ""
puts [format "%-9s %-13s %-8s %7s  %-55s %-40s %-40s %s" tree corner sink ns pin branch "leaf buffer" "cells below branch and from port"]
foreach {clock skew_limit insertion_limit} $trees {
  foreach corner $corners {
    set first ""
    set last ""
    foreach name $tree_sinks($clock) {
      if {![info exists arrival_at($clock,$corner,$name)]} {
        stop "$name has no arrival of $clock at $corner"
      }
      set time $arrival_at($clock,$corner,$name)
      if {$first eq "" || $time < $arrival_at($clock,$corner,$first)} {
        set first $name
      }
      if {$last eq "" || $time > $arrival_at($clock,$corner,$last)} {
        set last $name
      }
    }
    foreach {end name} [list earliest $first latest $last] {
      puts [format "%-9s %-13s %-8s %7.3f  %-55s %-40s %-40s %d, %d" $clock $corner $end \
        $arrival_at($clock,$corner,$name) $name $branch_of($clock,$name) [lindex $chain($clock,$name) 0] \
        $depth($clock,$name) [llength $chain($clock,$name)]]
    }
  }
}

# branches, latest first
foreach {clock skew_limit insertion_limit} $trees {
  foreach corner $corners {
    puts ""
    puts "$clock branches at $corner"
    puts [format "  %-50s %-34s %6s %6s %7s %7s %7s %7s %7s  %8s  %s" branch "fed by" sinks below reach \
      output min mean max load "largest load on"]
    puts [format "  %-50s %-34s %6s %6s %7s %7s %7s %7s %7s  %8s" "" "" "" "" um ns ns ns ns fF]
    set rows {}
    foreach branch $branches($clock) {
      set times {}
      set levels {}
      foreach name $branch_sinks($clock,$branch) {
        lappend times $arrival_at($clock,$corner,$name)
        lappend levels $depth($clock,$name)
      }
      set heaviest ""
      set largest -1
      foreach cell $branch_cells($clock,$branch) {
        if {![info exists capacitance($cell,$corner)]} {
          set capacitance($cell,$corner) [load_capacitance $output_pin($cell) $corner]
        }
        if {$capacitance($cell,$corner) > $largest} {
          set largest $capacitance($cell,$corner)
          set heaviest $cell
        }
      }
      set below [tcl::mathfunc::min {*}$levels]
      if {[tcl::mathfunc::max {*}$levels] != $below} {
        set below "$below-[tcl::mathfunc::max {*}$levels]"
      }
      set latest [tcl::mathfunc::max {*}$times]
      lappend rows [list $latest [format "  %-50s %-34s %6d %6s %7.0f %7.3f %7.3f %7.3f %7.3f  %8.1f  %s (%s)" \
        $branch $fed_by($clock,$branch) [llength $times] $below $reach_of($clock,$branch) \
        [branch_arrival $output_pin($branch) $clock $corner] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $latest $largest $heaviest $master($heaviest)]]
    }
    foreach row [lsort -real -decreasing -index 0 $rows] {
      puts [lindex $row 1]
    }
  }
}

# clock pins over 150 ps, by the buffer that drives them
set slew_limit 150
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set drivers {}
  array unset over
  set count 0
  foreach {clock skew_limit insertion_limit} $trees {
    foreach name $tree_sinks($clock) {
      set vertex [lindex [$sink_pin($name) vertices] 0]
      set slew 0
      foreach rise_fall {rise fall} {
        set text [$vertex slew_scenes_string $rise_fall [list $scene] max 0 4]
        if {![string is double -strict $text]} {
          stop "slew of $name at $corner reads '$text'"
        }
        set slew [expr {max($slew, [sta::time_ui_sta $text] * 1e12)}]
      }
      if {$slew > $slew_limit} {
        set driver [lindex $chain($clock,$name) 0]
        if {![info exists over($driver)]} {
          lappend drivers $driver
          set driver_clock($driver) $clock
        }
        lappend over($driver) [list $name $slew]
        incr count
      }
    }
  }
  puts ""
  puts "clock pins over $slew_limit ps at $corner: $count, on [llength $drivers] drivers"
  set rows {}
  foreach driver $drivers {
    set pins [lsort -real -decreasing -index 1 $over($driver)]
    lappend rows [list [lindex $pins 0 1] $driver $pins]
  }
  foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row worst driver pins
    if {![info exists capacitance($driver,$corner)]} {
      set capacitance($driver,$corner) [load_capacitance $output_pin($driver) $corner]
    }
    set clock $driver_clock($driver)
    set cells [expr {[info exists children($clock,$driver)] ? [llength $children($clock,$driver)] : 0}]
    puts [format "  %-50s %-26s %7.1f fF %5d pins and %2d clock cells, worst %6.1f ps, under %s" $driver \
      $master($driver) $capacitance($driver,$corner) [llength $pins] $cells $worst $branch_of($clock,[lindex $pins 0 0])]
    foreach pin $pins {
      puts [format "    %-70s %6.1f ps" {*}$pin]
    }
  }
}

if {$missed} {
  puts "CLOCK TREES FAIL $missed tree corners miss their target"
  exit 1
}
puts "CLOCK TREES PASS"

} message]} {
  puts "CLOCK TREES ERROR $message"
  exit 1
}
exit 0
