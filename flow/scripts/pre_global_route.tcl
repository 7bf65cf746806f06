source [file join $::env(PROJECT_ROOT) flow scripts tie_padding.tcl]

# Lower layers keep more spare capacity than the stock 0.2, which eases
# detailed routing. They are set here and not in FASTROUTE_TCL because the
# placer reads those and would inflate every cell.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# the flow's repair after global routing keeps the margin of the clock tree stage
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 25
