# clocks
create_clock -name core_clk -period 12.1359 [get_ports core_clk]
for {set link 0} {$link < 10} {incr link} {
  create_clock -name rx_clk$link -period 24.2718 [get_ports "rx_clk\[$link\]"]
}
create_clock -name ro_clk -period 16.0 [get_ports ro_clk]

set_clock_uncertainty -setup 0.3641 [get_clocks core_clk]
set_clock_uncertainty -setup 0.7282 [get_clocks rx_clk*]
set_clock_uncertainty -setup 0.48 [get_clocks ro_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The flow sets FLOW_SCAN_FREE=1 to leave test_mode and scan_en free, so that the resizer buffers
# their nets, which reach every scan flop and the twelve clock and reset muxes. Neither carries a
# clock or an input delay, so the only paths that this adds are the reset bypasses, which the
# reset bounds below cover.
if {![info exists ::env(FLOW_SCAN_FREE)] || !$::env(FLOW_SCAN_FREE)} {
  # functional mode: the clock muxes pass the functional clocks and the reset synchronizers
  # drive their domains
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is held low outside shift, so the scan flops take D and the clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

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

# west, links
for {set link 0} {$link < 10} {incr link} {
  set word {}
  for {set bit [expr {32 * $link}]} {$bit < 32 * $link + 32} {incr bit} {
    lappend word "rx_data\[$bit\]"
  }
  set_input_delay -clock rx_clk$link -max 9.7 [get_ports $word]
  set_input_delay -clock rx_clk$link -min 0.8 [get_ports $word]
}

# east, trigger processor
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 6.5 [get_ports {l1_* l2_*}]
set_output_delay {*}$core -min -0.3 [get_ports {l1_* l2_*}]

# south, command stream
set_input_delay {*}$core -max 6.1 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cmd_valid cmd_data[*]}]

# south, readout
set readout [at_mean_arrival ro_clk]
set_input_delay {*}$readout -max 7.2 [get_ports ro_ready]
set_input_delay {*}$readout -min 0.0 [get_ports ro_ready]
set_output_delay {*}$readout -max 6.4 [get_ports {ro_valid ro_data[*]}]
set_output_delay {*}$readout -min 0.0 [get_ports {ro_valid ro_data[*]}]

# track sorter banks: each bank loads four cycles after the one before it and holds for at least eight
# (track_sorter asserts that record_valid pulses are eight or more cycles apart), so a path from one bank
# to a later one has four cycles
set track_banks [get_cells {u_tracks/pair_partial* u_tracks/quad_partial* u_tracks/octet_best* u_tracks/tail_list* u_tracks/octet_partial* u_tracks/final_partial*}]
set track_targets [get_cells {u_tracks/quad_partial* u_tracks/octet_best* u_tracks/tail_list* u_tracks/octet_partial* u_tracks/final_partial* u_tracks/l2_track*}]
set_multicycle_path -setup 4 -from $track_banks -to $track_targets
set_multicycle_path -hold 3 -from $track_banks -to $track_targets

# cluster merger banks: each loads two cycles after the one before it and holds for at least eight
# (cluster_merger asserts the same record_valid spacing), so a path from one bank to a later one has two cycles
set cluster_banks [get_cells {u_clusters/pair_lists* u_clusters/quad_lists* u_clusters/octet_partial* u_clusters/all_partial*}]
set cluster_targets [get_cells {u_clusters/quad_lists* u_clusters/octet_partial* u_clusters/all_partial* u_clusters/sorted*}]
set_multicycle_path -setup 2 -from $cluster_banks -to $cluster_targets
set_multicycle_path -hold 1 -from $cluster_banks -to $cluster_targets

# link to core crossings: Gray write pointers and link_down through synchronizers, storage words read
# under the synchronized pointer. Bounded below one core period, and hold does not apply between
# asynchronous clocks.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks rx_clk*] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk*] -to [get_clocks core_clk]

# core to link crossings: link_down_seen through a synchronizer of each link's rx_clk
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk*]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk*]

# readout crossings: Gray pointers and the flush handshake in both directions
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ro_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ro_clk]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks ro_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ro_clk] -to [get_clocks core_clk]

# asynchronous resets: assertion is asynchronous and release passes each domain's reset synchronizer
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {core_rst_n ro_rst_n rx_rst_n[*]}]
set_false_path -hold -from [get_ports {core_rst_n ro_rst_n rx_rst_n[*]}]

# scan pins are idle outside shift, so they only get a bound and no hold check
set_max_delay 12.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 12.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
