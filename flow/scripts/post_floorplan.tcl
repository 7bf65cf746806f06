# scan flops replace plain flops before the grid is built
set scan_swap [file join $::env(PROJECT_ROOT) flow scripts scan_swap.tcl]
if {[file exists $scan_swap]} {
  source $scan_swap
}
