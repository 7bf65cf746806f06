# Repair on the routed database: slew and load after the antenna diodes that
# detailed routing added, and setup and hold in both modes. New and resized
# cells are legalized alone, the nets whose pins changed or moved are routed
# again, and the rest of the wiring stays.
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

# placed cells stay where they are; only new and resized cells move
remove_fillers
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}
source [file join $::env(PROJECT_ROOT) flow scripts tie_padding.tcl]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Each net of a new, moved or resized cell is routed again. A wire left on a
# moved pin ends off its grid, and detailed routing then stops on DRT-1010.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $locations $name] && [dict get $locations $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 730 "eco: $changed cells new, moved or resized, [dict size $touched] nets routed again"

# The router cannot read back some short jogs that it wrote itself at port
# and macro pins (DRT-1010, non-orthogonal wires, on nets that the ECO did not
# touch; 82, 76, 40 and 25 nets in four tries on run 09). The nets of every
# port and macro pin lose their wiring and are routed again, and any other
# net that the log names is added in a further try.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -verbose 0]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set edge [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set edge 1
      break
    }
  }
  if {$edge} {
    odb::dbWire_destroy [$net getWire]
  }
}
proc route_eco {route_args} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    set log [open $::env(ECO_LOG)]
    set unreadable {}
    foreach line [split [read $log] "\n"] {
      if {[regexp {DRT-1010\].* on net (\S+)$} $line -> name]} {
        dict set unreadable $name 1
      }
    }
    close $log
    set destroyed 0
    foreach name [dict keys $unreadable] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    if {$destroyed == 0} {
      error "eco: detailed routing stopped: $message"
    }
    utl::info FLW 731 "eco: $destroyed nets with unreadable wires routed again"
  }
  error "eco: detailed routing stopped after $attempt attempts"
}
route_eco $route_args
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
  route_eco $route_args
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract after
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
write_db $::env(ECO_OUT)
