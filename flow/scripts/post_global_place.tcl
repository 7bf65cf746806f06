# chains are stitched by location once cells have their places
set scan_stitch [file join $::env(PROJECT_ROOT) flow scripts scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  source $scan_stitch
}

# port buffers, repair buffers and scan cells join the supplies
global_connect
