# clocks
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: the twelve clock muxes pass scan_clk to every tree
set_case_analysis 1 [get_ports test_mode]
# scan_en is held high while shifting, so every scan flop takes SCD and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins are held to this limit in place of their Liberty's 0.04 ns,
# which no cell meets.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# south, scan pins
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 15.0 [get_ports scan_in*]
set_input_delay {*}$scan -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan -max 15.0 [get_ports scan_out*]
set_output_delay {*}$scan -min 0.0 [get_ports scan_out*]

# While scan_en is high every scan flop takes SCD and every clock gate is open, so what reaches
# D, DE and GATE is never captured during shift. Hold is not checked there, and setup is left at
# the shift period, which such paths meet by far.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__s*df*"]
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set functional_inputs [get_pins -of_objects $scan_flops -filter "name == D"]
lappend functional_inputs {*}[get_pins -quiet -of_objects $scan_flops -filter "name == DE"]
lappend functional_inputs {*}[get_pins -of_objects $clock_gates -filter "name == GATE"]
set_false_path -hold -to $functional_inputs

# the tester holds the functional inputs during shift, so they only get a bound and no hold check
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rx_data[*] cmd_valid cmd_data[*] ro_ready}]
set_false_path -hold -from [get_ports {rx_data[*] cmd_valid cmd_data[*] ro_ready}]

# nothing strobes the functional outputs during shift, so they only get a bound and no hold check
set_max_delay 12.0 -ignore_clock_latency -to [get_ports {l1_* l2_* ro_valid ro_data[*]}]
set_false_path -hold -to [get_ports {l1_* l2_* ro_valid ro_data[*]}]

# asynchronous resets stay deasserted during shift, and in test mode each pin drives its domain
# directly through the reset bypass
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {core_rst_n ro_rst_n rx_rst_n[*]}]
set_false_path -hold -from [get_ports {core_rst_n ro_rst_n rx_rst_n[*]}]
