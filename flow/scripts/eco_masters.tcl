# The ECO session's dont_use list names sky130_fd_sc_hd__probe_* but not probec_*, and in run 20
# repair_design made load_slew2571 a probec_p_8, whose pins lie on met3 to met5: the final report
# stopped with PSM-0069 (VDD not connected to it). Such a cell takes buf_8, the same footprint, and
# the block is routed again on the kept guides.
#
# This is also the last step on hold. Run 20's third round kept a database whose worst hold
# endpoint at ff read +0.014 ns (u_history/u_bank1/read_data[9] SCD), and after this step's
# routing the same endpoint read -0.001 ns, with this extraction as with sign-off's. Every hold
# endpoint under ECO_HOLD_FINAL on this session's extraction now gets a delay cell in front of
# its pin, the smallest that brings it to that margin while its setup slack at ss stays at 0.1 ns
# or more, so that one more routing leaves it above zero.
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

# extracted parasitics as in eco.tcl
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

remove_fillers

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

# Clock leaves after the third round's routing. Run 24's final database, read by scripts/clock_trees.tcl
# on the hand-off's SPEF files, had 8 register clock pins at 152.3 ps at tt against the 150 ps limit, all
# below clkbuf_4_12_0_core_trunk_east_south_west_south_clock (118.8 fF at tt, 119.7 fF at ss): the
# first round splits leaves over 110 fF, and this one stood under that on the routed database that the
# first round read. The same split is made here on this step's extraction: a clock buffer whose loads
# are register clock pins alone, two or more, and whose net carries over 110 fF at ss gets a copy at
# the centroid of the far half of its loads, and moves to the centroid of the half that it keeps.
set scene [sta::find_scene slow]
set split 0
set copies 1
set moved {}
foreach cell [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__clkbuf_16"] {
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
  utl::info FLW 774 [format "eco: clock leaf %s (%d loads) split, %d loads to clkbuf_eco_split_%d" \
    [$inst getName] [llength $loads] [expr {[llength $loads] - $half}] $copies]
}
utl::info FLW 775 "eco: $split clock leaf buffers over 110 fF split in two"

# Setup before the last routing. Run 24's rounds lost up to 0.19 ns of setup between their repair and
# their own routing (round 2: +0.075 ns before, -0.115 ns after), where run 23's lost 0.03: the first
# round's area pass leaves weaker drivers, whose delay moves more with the wiring. Each round repairs
# to 0.1 ns, and this step routes the block once more, so where setup on this session's extraction is
# under ECO_SETUP_FINAL (0.2 ns) the cells on the paths under it are resized to that margin, by sizing
# alone, before the hold endpoints are read.
set setup_final [expr {[info exists ::env(ECO_SETUP_FINAL)] ? $::env(ECO_SETUP_FINAL) : 0.2}]
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set resized 0
if {[sta::worst_slack -max] < $setup_final} {
  repair_timing -setup -setup_margin $setup_final -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -verbose
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
}
utl::info FLW 773 "eco: $resized cells resized for setup under $setup_final ns"

# hold endpoints under the margin, each once (a scan data pin ends paths of two clocks)
set hold_final [expr {[info exists ::env(ECO_HOLD_FINAL)] ? $::env(ECO_HOLD_FINAL) : 0.03}]
set hold_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_final] {
  set pin [$path pin]
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    utl::warn FLW 763 [format "eco: hold at port %s is %.3f ns and takes no delay cell here" \
      $name [expr {[$path slack] * 1e9}]]
  } elseif {![dict exists $hold_ends $name]} {
    dict set hold_ends $name [expr {[$path slack] * 1e9}]
  }
}
utl::info FLW 762 "eco: [dict size $hold_ends] hold endpoints under $hold_final ns"


set dbu [$block getDbUnitsPerMicron]
set replacements {sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__buf_8}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $replacements $master]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $replacements $master]]
    utl::info FLW 760 "eco: [$inst getName] $master to [dict get $replacements $master]"
    incr swapped
  }
}
utl::info FLW 761 "eco: $swapped probe cells replaced"

# slew at the pins of long routed nets (flow/scripts/eco_slew.tcl)
source [file join $::env(PROJECT_ROOT) flow scripts eco_slew.tcl]

# delay cells, timed with the new nets unrouted
proc end_slack {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1.0
  }
  return [expr {[[lindex $paths 0] slack] * 1e9}]
}
set delay_cells {sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd3_1}
set inserted 0
set area 0.0
dict for {name slack} $hold_ends {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set chosen ""
  foreach master $delay_cells {
    # the resizer names the cell hold followed by a number, in the endpoint's module
    insert_buffer -buffer_cell $master -load_pins $pin -buffer_name hold -net_name net_hold \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set buffered [$iterm getNet]
    foreach other [$buffered getITerms] {
      if {[$other isOutputSignal]} {
        set cell [$other getInst]
      }
    }
    set hold [end_slack $pin min]
    set setup [end_slack $pin max]
    if {$hold >= $hold_final && $setup >= 0.1} {
      set chosen $master
      break
    }
    foreach other [$buffered getITerms] {
      $other disconnect
    }
    $iterm connect $net
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $buffered
  }
  if {$chosen eq ""} {
    utl::warn FLW 765 [format "eco: %s keeps %.3f ns of hold, no delay cell fits its setup" $name $slack]
    continue
  }
  incr inserted
  set area [expr {$area + double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight] / $dbu / $dbu}]
  utl::info FLW 764 [format "eco: %s (%s) in front of %s, hold %.3f to %.3f ns, setup %.3f ns" \
    [$cell getName] $chosen $name $slack $hold $setup]
}
utl::info FLW 766 [format "eco: %d delay cells in front of hold endpoints, %.1f um2" $inserted $area]

if {$swapped == 0 && $repeaters == 0 && $inserted == 0 && $resized == 0 && $split == 0} {
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  exit
}

# placed cells stay where they are; only the new, resized and moved cells move
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]
      && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName] && [$inst getName] ni $moved} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
check_placement
global_route -end_incremental

# every wire goes, as in eco.tcl, since the router cannot read back its own wiring (DRT-1010)
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -verbose 1
for {set round 0} {$round < 4 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -verbose 1
}
if {[check_antennas] > 0} {
  error "eco: antenna violations left after four repairs"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
extract after
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
utl::info FLW 771 "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations after routing"
report_check_types -max_slew -max_capacitance -violators
