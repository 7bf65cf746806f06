# Port budgets follow the clock tree, so the constraints are read again once
# the tree exists, and setup and hold are repaired against them.
set ::clock_tree_built 1
source [file join $::env(PROJECT_ROOT) flow scripts clock_leaves.tcl]
read_sdc $::env(FLOW_SDC)
read_sdc [file join $::env(PROJECT_ROOT) constraints flow_scan.sdc]
source [file join $::env(PROJECT_ROOT) flow scripts clock_scan_balance.tcl]
read_sdc [file join $::env(PROJECT_ROOT) constraints flow_scan_ports.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sign-off's extraction read more slew and load than the flow's estimates
# (runs 06 and 08: 1,242 pins over the 1 ns limit at ss), so repair leaves a
# margin.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 25
source [file join $::env(PROJECT_ROOT) flow scripts repair_design_wire.tcl]
repair_design_helper
repair_timing_helper

source [file join $::env(PROJECT_ROOT) flow scripts tie_padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# clock buffers and repair buffers join the supplies
global_connect
