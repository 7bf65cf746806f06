# scan ports against scan_clk, as in shift.sdc, in place of the functional bound
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 15.0 [get_ports scan_in*]
set_input_delay {*}$scan -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan -max 15.0 [get_ports scan_out*]
set_output_delay {*}$scan -min 0.0 [get_ports scan_out*]

# During shift every scan flop takes SCD and every clock gate is open, so
# hold is not checked on D, DE and GATE under scan_clk (shift.sdc).
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__s*df*"]
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set functional_inputs [get_pins -of_objects $scan_flops -filter "name == D"]
lappend functional_inputs {*}[get_pins -quiet -of_objects $scan_flops -filter "name == DE"]
lappend functional_inputs {*}[get_pins -of_objects $clock_gates -filter "name == GATE"]
set_false_path -hold -from [get_clocks scan_clk] -to $functional_inputs
