source [file join $::env(PROJECT_ROOT) flow scripts tie_padding.tcl]

# Lower layers keep more spare capacity than the stock 0.2, which eases
# detailed routing. They are set here and not in FASTROUTE_TCL because the
# placer reads those and would inflate every cell.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# The flow's repair after global routing keeps a wider slew margin than the
# clock tree stage: the antenna diodes inserted after it (about 7,000 at global
# route, 180 at detailed route) load the nets that it repaired, and run 10 left
# pins at 1.018 ns at ss with a margin of 30%.
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN) 25
source [file join $::env(PROJECT_ROOT) flow scripts repair_design_wire.tcl]
