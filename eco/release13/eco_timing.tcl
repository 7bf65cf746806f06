# The ECO's own timing on extracted wiring, functional mode at ss and ff: the
# block's worst slack, and the worst path through each cell that the ECO added
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach library [glob $::env(SRAM_VIEWS)/*.lib] {
  read_liberty -corner slow $library
  read_liberty -corner fast $library
}
read_db $::env(ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner rc} {slow max fast min} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules.$rc.calibre
  write_spef $::env(OUT)_$corner.spef
  read_spef -corner $corner $::env(OUT)_$corner.spef
}

set out [open $::env(OUT).txt w]
puts $out "database $::env(ODB)"
puts $out "setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
puts $out "antenna violations [check_antennas]"
puts $out "slew violations [sta::max_slew_violation_count], load violations [sta::max_capacitance_violation_count]"
foreach pattern [regexp -all -inline {\S+} $::env(ECO_CELLS)] {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
      foreach path $paths {
        puts $out "[$inst getName] $kind [format %.3f [expr {[$path slack] * 1e9}]] ns to [get_full_name [$path pin]]"
      }
    }
  }
}
close $out
