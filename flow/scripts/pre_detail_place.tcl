source [file join $::env(PROJECT_ROOT) flow scripts tie_padding.tcl]

# buffers from timing repair join the supplies
global_connect
