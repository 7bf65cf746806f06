# hold in mode shift, repaired on the routed database
# The flow repairs hold against the functional constraints only. In shift, the
# last flops of the rx and ro chains are clocked up to 2 ns before the core
# tree's mean arrival, against which the scan ports are timed, so their
# scan_out paths miss hold. This stage adds the delay cells on the routed
# database, legalizes only the new cells and routes the touched nets.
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
read_sdc $::env(SHIFT_SDC)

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

report_worst_slack -min -digits 3
set before [llength [$block getInsts]]

# cells already placed stay where they are
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

global_route -start_incremental
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# The router does not read back the short off-grid jogs that it left at the
# east output pins (DRT-1010), so the nets of the ports are routed afresh.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set added [expr {[llength [$block getInsts]] - $before}]
puts "ECO: $added cells added"

# the touched nets are routed again, and the antenna rules checked once more
detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -droute_end_iter 64 -verbose 0
if {[repair_antennas]} {
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -droute_end_iter 64 -verbose 0
}
check_antennas

filler_placement {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*}
global_connect
check_placement

extract after
report_worst_slack -min -digits 3
write_db $::env(ECO_OUT)
