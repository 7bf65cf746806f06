# Port budgets follow the clock tree, so the constraints are read again once
# the tree exists, and setup and hold are repaired against them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

source [file join $::env(PROJECT_ROOT) flow scripts tie_padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# clock buffers and repair buffers join the supplies
global_connect
