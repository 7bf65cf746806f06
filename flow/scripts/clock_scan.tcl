# scan_clk reached the twelve clock muxes on long repeated wires, which left
# 1.9 ns of slew at the far mux (run 08). A small tree of its own drives each
# mux through a buffer beside it. The rx and ro trees are shorter than the
# core trunk, so their branches get delay cells once the trees are built
# (clock_scan_balance.tcl).
global block buffer_master core_box power_net ground_net scan_leaves
set scan_leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set scan_leaves {}

proc scan_clock_cell {name input x y master} {
  global block power_net ground_net
  lassign [clear_point $x $y] x y
  set inst [odb::dbInst_create $block $master scan_tree_$name]
  set net [odb::dbNet_create $block scan_tree_${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  place_fixed $inst $x $y
  foreach pin {VPWR VPB} {
    [$inst findITerm $pin] connect $power_net
  }
  foreach pin {VGND VNB} {
    [$inst findITerm $pin] connect $ground_net
  }
  $inst setDoNotTouch 1
  return $net
}

# the port's input buffer and the mux inputs it reaches through repeaters
set scan_port [$block findBTerm scan_clk]
if {$scan_port eq "NULL"} {
  error "no port scan_clk"
}
set scan_port_loads [[$scan_port getNet] getITerms]
if {[llength $scan_port_loads] != 1} {
  error "scan_clk drives [llength $scan_port_loads] pins, not one input buffer"
}
set scan_input [[lindex $scan_port_loads 0] getInst]
set scan_root [[$scan_input findITerm X] getNet]
set scan_muxes {}
set scan_repeaters {}
set pending [list $scan_root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm S] ne "NULL" && [[$iterm getMTerm] getName] eq "A1"} {
      lappend scan_muxes $iterm
    } elseif {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend scan_repeaters $inst
      lappend pending [[$inst findITerm X] getNet]
    } else {
      error "scan_clk reaches [$inst getName]/[[$iterm getMTerm] getName], not a clock mux"
    }
  }
}
if {[llength $scan_muxes] != 12} {
  error "scan_clk reaches [llength $scan_muxes] clock muxes, not twelve"
}
foreach iterm $scan_muxes {
  $iterm disconnect
}
foreach inst $scan_repeaters {
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
place_fixed $scan_input {*}[lrange [$scan_input getLocation] 0 1]

# two branches from the port: east to the core and ro muxes, north-west to the rx muxes
lassign [$scan_input getLocation] port_x port_y
set core_mux {}
set ro_mux {}
set link_muxes {}
foreach iterm $scan_muxes {
  set name [[$iterm getInst] getName]
  if {[string match u_core_clock_mux* $name]} {
    set core_mux $iterm
  } elseif {[string match u_ro_clock_mux* $name]} {
    set ro_mux $iterm
  } else {
    lappend link_muxes $iterm
  }
}
if {$core_mux eq "" || $ro_mux eq "" || [llength $link_muxes] != 10} {
  error "scan_clk muxes: core [llength $core_mux], ro [llength $ro_mux], links [llength $link_muxes]"
}

set east [scan_clock_cell east $scan_root $port_x $port_y $buffer_master]
lassign [$core_mux getAvgXY] found core_x core_y
set middle [scan_clock_cell south $east $core_x $core_y $buffer_master]
set leaf [scan_clock_cell core $middle $core_x $core_y $scan_leaf_master]
$core_mux connect $leaf

lassign [$ro_mux getAvgXY] found ro_x ro_y
$ro_mux connect [scan_clock_cell ro $middle $ro_x $ro_y $scan_leaf_master]
dict set scan_leaves [[$ro_mux getInst] getName] [$block findInst scan_tree_ro]

set sum_x 0
set sum_y 0
foreach iterm $link_muxes {
  lassign [$iterm getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set links_x [expr {$sum_x / 10}]
set links_y [expr {$sum_y / 10}]
set west [scan_clock_cell west $scan_root $port_x $port_y $buffer_master]
set links [scan_clock_cell links $west $links_x $links_y $buffer_master]
foreach iterm $link_muxes {
  set mux [$iterm getInst]
  regexp {u_rx_clock_mux([0-9]+)} [$mux getName] -> link
  lassign [$iterm getAvgXY] found x y
  $iterm connect [scan_clock_cell rx$link $links $x $y $scan_leaf_master]
  dict set scan_leaves [$mux getName] [$block findInst scan_tree_rx$link]
}
utl::info FLW 722 "clock_scan: scan_clk tree to 12 muxes, [llength $scan_repeaters] repeaters removed"
