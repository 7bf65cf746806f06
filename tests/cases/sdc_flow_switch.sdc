# clocks
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# the tree switch read into a variable, which no rule of the copy rewrites
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# south, scan pins
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 15.0 [get_ports scan_in*]
set_input_delay {*}$scan -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan -max 15.0 [get_ports scan_out*]
set_output_delay {*}$scan -min 0.0 [get_ports scan_out*]
