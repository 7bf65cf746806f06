# Repair on the routed database: clock leaves over the slew limit, area held by
# lightly loaded logic gates with slack to spare (first round), slew and
# load after the antenna diodes that detailed routing added, and setup and hold
# in both modes. New and resized cells are legalized alone. The global route
# of the routed database is kept and only the changed nets are routed again
# globally; then every wire goes and detailed routing follows those guides.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach library [glob $::env(SRAM_VIEWS)/*.lib] {
  read_liberty -corner slow $library
  read_liberty -corner fast $library
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc [file join $::env(PROJECT_ROOT) constraints flow_scan.sdc]
read_sdc [file join $::env(PROJECT_ROOT) constraints flow_scan_ports.sdc]
set_propagated_clock [all_clocks]
source [file join $::env(FLOW_HOME) platforms sky130hd setRC.tcl]

# extracted parasitics: maximum RC at the slow corner, minimum at the fast one
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
proc extract {stage} {
  global rules
  foreach {corner rc} {slow max fast min} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $::env(ECO_REPORTS)/${stage}_$corner.spef
    read_spef -corner $corner $::env(ECO_REPORTS)/${stage}_$corner.spef
  }
}
extract before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# Setup is repaired by resizing only. The repair sees extracted wires on every
# net that it changes that way, while a new net has none until it is routed:
# run 11's first ECO round, which also cloned gates, read 0.165 ns better
# before routing than after. The first round also splits clock leaves; hold
# buffers and slew repair still add nets where they must.
set sizing_only [expr {[info exists ::env(ECO_SIZING_ONLY)] && $::env(ECO_SIZING_ONLY)}]
set split_leaves [expr {[info exists ::env(ECO_SPLIT)] ? $::env(ECO_SPLIT) : !$sizing_only}]
# the early core_clk branches (second round), after the first round's routing
set early_branches [expr {[info exists ::env(ECO_EARLY)] && $::env(ECO_EARLY)}]

# A resizing round with no leaves to split and no early branches to delay has nothing to do on a database that
# already meets setup, hold, slew, load and the antenna rule on its extracted
# wiring: it keeps that database rather than route the block again. Its hold
# must reach hold_keep, since every later routing moves hold: run 20 kept its
# second round's database at +0.014 ns, and after the fourth round's routing
# the same endpoint read -0.001 ns. When it repairs, its margin also covers the
# 16 ps that run 20's second round lost to its own routing (no endpoint under
# 0.03 ns before it, +0.014 ns after).
set last_round [expr {$sizing_only && !$split_leaves && !$early_branches}]
set hold_keep 0.03
set hold_margin [expr {$last_round ? 0.05 : 0.03}]
if {$last_round} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  set antennas [check_antennas]
  utl::info FLW 733 "eco: setup $setup, hold $hold, $slews slew and $loads load violations, $antennas antenna nets"
  if {$setup >= 0 && $hold >= $hold_keep && $slews == 0 && $loads == 0 && $antennas == 0} {
    utl::info FLW 734 "eco: nothing to repair; the database is kept as it is"
    # a copy of the file: extraction has dropped the router's patches from the database in memory
    file copy -force $::env(ECO_IN) $::env(ECO_OUT)
    exit
  }
}

remove_fillers

# Area recovery (first round): lightly loaded logic gates with setup slack to
# spare take the smallest master of their family, ahead of the repair below.
# The swaps come before the incremental global route starts, so that their nets
# keep the routed database's guides: a smaller master lies inside the old one's
# footprint, and detailed routing extends a guide to a pin outside it. Made
# after the start, the 13,012 swaps of the first try marked their nets for
# rerouting, and the incremental global route stopped with GRT-0183 (heap
# underflow during 3D maze routing) on a core_clk trunk net (runs/17).
if {[info exists ::env(ECO_DOWNSIZE)] && $::env(ECO_DOWNSIZE)} {
  source [file join $::env(PROJECT_ROOT) flow scripts eco_downsize.tcl]
}

# the routed database's own guides, kept for every net that the edits leave alone
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# pins over the slew limit on long routed wires take a buffer halfway (last round; run 22's second
# round left one SRAM address pin at 1.04 ns that no resizing mends)
if {$last_round} {
  source [file join $::env(PROJECT_ROOT) flow scripts eco_slew.tcl]
}

# the late core_clk branches (first round)
if {[info exists ::env(ECO_TREE)] && $::env(ECO_TREE)} {
  source [file join $::env(PROJECT_ROOT) flow scripts eco_clock_tree.tcl]
}
if {$early_branches} {
  source [file join $::env(PROJECT_ROOT) flow scripts eco_early_branches.tcl]
}

# Clock leaves over the slew limit after extraction. Run 11's tree split its
# leaves above 125 fF on the placement estimate, and sign-off still read
# 156 ps at tt on three drivers of 119 to 138 fF. Here the limit is 110 fF
# on the extracted slow-corner load, and two registers suffice. Antenna
# diodes on a leaf count as load but not as a reason to leave it whole.
set split 0
set copies 1
set moved {}
set scene [sta::find_scene slow]
set leaves {}
if {$split_leaves} {
  set leaves [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__clkbuf_16"]
}
foreach cell $leaves {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  set others 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || [string match clkload* [[$load getInst] getName]]
        || [string match *__diode_* [[[$load getInst] getMaster] getName]]} {
      continue
    }
    if {[[$load getMTerm] getName] eq "CLK" && ![string match *dlclkp* [[[$load getInst] getMaster] getName]]} {
      lassign [$load getAvgXY] found x y
      lappend loads [list $load $x $y]
    } else {
      incr others
    }
  }
  if {$others > 0 || [llength $loads] < 2} {
    continue
  }
  set sta_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  if {[$sta_net capacitance $scene max] * 1e15 <= 110} {
    continue
  }
  set xs [lmap point $loads {lindex $point 1}]
  set ys [lmap point $loads {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  incr split
  # an earlier round's copies keep their names
  while {[$block findInst clkbuf_eco_split_$copies] ne "NULL" || [$block findNet clknet_eco_split_$copies] ne "NULL"} {
    incr copies
  }
  set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_eco_split_$copies]
  set copy_net [odb::dbNet_create $block clknet_eco_split_$copies]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach point [lrange $loads $half end] {
    lassign $point load x y
    $load disconnect
    $load connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / ([llength $loads] - $half)}] [expr {$sum_y / ([llength $loads] - $half)}]
  $copy setPlacementStatus PLACED

  # The original moves to the loads that it keeps. Left where the tree put it, run 19's
  # clkbuf_2_0_0_core_trunk_east_south_memory_clock_regs drove its five registers over
  # 330 um of wire, 170 ps at tt against the limit of 150.
  set sum_x 0
  set sum_y 0
  foreach point [lrange $loads 0 $half-1] {
    lassign $point load x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / $half}] [expr {$sum_y / $half}]
  $inst setPlacementStatus PLACED
  lappend moved [$inst getName]
}
utl::info FLW 732 "eco: $split clock leaf buffers over 110 fF split in two"

# probec_p_8 passes for a buffer, but its pins lie on met3 to met5, above the routing layers, and run 21's
# first round stopped in the router's guide processing on one (u_history/wire5114, resized by repair_design)
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
source [file join $::env(PROJECT_ROOT) flow scripts tie_padding.tcl]
# slew and load first, after the diodes that detailed routing added
repair_design -slew_margin 20 -cap_margin 20

# Here repair_design times the nets that it changes on wire-load estimates (EST-0027), so a weak
# driver of a long routed wire can stay over the slew limit: in run 19 an o21ai_1 into 34 fF of
# wire read 1.07 ns at ss after every round. Each driver of a pin still over its limit takes the
# weakest stronger master of its family that brings the net within 80% of it on the extracted wiring.
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set slew_drivers {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco: slew violator $name not found"
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict set slew_drivers [get_full_name [get_cells -of_objects $driver]] [list $net $limit]
  }
}
set upsized 0
dict for {name item} $slew_drivers {
  lassign $item net limit
  set inst [sta::sta_to_db_inst [get_cells $name]]
  if {[$inst isDoNotTouch]} {
    utl::warn FLW 739 "eco: $name is dont_touch and keeps its slew fault"
    continue
  }
  set original [[$inst getMaster] getName]
  if {![regexp {^(.*_)([0-9]+)$} $original -> family drive]} {
    utl::warn FLW 739 "eco: $name ($original) has no drive strength in its name and keeps its slew fault"
    continue
  }
  set candidates {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(.*_)([0-9]+)$} [$master getName] -> other strength] && $other eq $family && $strength > $drive} {
        lappend candidates [list $strength [$master getName]]
      }
    }
  }
  set chosen ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    $inst swapMaster [[ord::get_db] findMaster [lindex $candidate 1]]
    set worst [tcl::mathfunc::max 0 {*}[lmap pin [get_pins -of_objects $net] {get_property $pin slew_max}]]
    if {$worst <= 0.8 * $limit} {
      set chosen [lindex $candidate 1]
      break
    }
  }
  if {$chosen eq ""} {
    $inst swapMaster [[ord::get_db] findMaster $original]
    utl::warn FLW 737 "eco: $name ($original) has no stronger master that clears its slew limit"
    continue
  }
  incr upsized
  utl::info FLW 738 [format "eco: %s %s to %s, worst slew on its net %.3f ns (limit %.2f)" $name $original $chosen $worst $limit]
}
utl::info FLW 736 "eco: $upsized drivers over the slew limit after repair_design upsized"
if {$sizing_only} {
  repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
} else {
  repair_timing -setup -setup_margin 0.1 -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
}

# placed cells stay where they are; only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName] && $name ni $moved} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
global_connect

global_route -end_incremental
write_db $::env(ECO_REPORTS)/eco_grt.odb

# A fresh global route of the whole block (run 11's first ECO: 1,811 more
# diodes) took back 0.093 ns of setup, so the guides are kept. Every signal and
# clock net then loses its wiring and detailed routing follows the guides: the
# router cannot read back the wiring that it wrote (DRT-1010, non-orthogonal
# wires on untouched nets, on run 10 and again on run 11's first ECO round with
# every unchanged cell locked).
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -verbose 1
# repair_antennas reports success with nothing left to mend, so the count decides
for {set round 0} {$round < 4 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -verbose 1
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# written before the extraction, which drops the router's patches (run 12: 1,204
# minimum-area faults on met3 at sign-off, where the written database had none)
write_db $::env(ECO_OUT)
extract after
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
