# The ECO session's dont_use list names sky130_fd_sc_hd__probe_* but not probec_*, and in run 20
# repair_design made load_slew2571 a probec_p_8, whose pins lie on met3 to met5: the final report
# stopped with PSM-0069 (VDD not connected to it). Such a cell takes buf_8, the same footprint, and
# the block is routed again on the kept guides.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach library [glob $::env(SRAM_VIEWS)/*.lib] {
  read_liberty $library
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
remove_fillers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental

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
if {$swapped == 0} {
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  exit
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
