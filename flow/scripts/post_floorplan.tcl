# scan flops replace plain flops before the grid is built
set scan_swap [file join $::env(PROJECT_ROOT) flow scripts scan_swap.tcl]
if {[file exists $scan_swap]} {
  source $scan_swap
}

# The constraints that the flow writes after synthesis lose the sorter banks' multicycle paths, whose
# cells it cannot name in the hierarchical netlist, so the source constraints are read again here.
read_sdc $::env(FLOW_SDC)
