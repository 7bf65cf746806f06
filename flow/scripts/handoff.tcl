# Hand-off views of one corner, written in a session of its own so that no
# other corner's delays leak into them.
set corner $::env(CORNER)
set libraries [dict create \
  ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib]
set rc_corners [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
foreach library [glob $::env(SRAM_VIEWS)/*.lib] {
  read_liberty $library
}
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# parasitics from the kit's rules of this corner
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_corners $corner].calibre
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $::env(HANDOFF)/octant_concentrator_$corner.spef
read_spef $::env(HANDOFF)/octant_concentrator_$corner.spef

write_timing_model $::env(HANDOFF)/octant_concentrator_$corner.lib
if {$corner == "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF)/octant_concentrator.lef
}
