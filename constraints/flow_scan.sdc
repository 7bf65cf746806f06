# Read by the flow after func.sdc once the trees exist, so that hold repair
# sees the shift paths: the scan ports and the scan hops between trees.
# Sign-off times shift from shift.sdc alone. The scan ports and the
# shift exceptions follow in flow_scan_ports.sdc, read once the scan_clk
# branches are balanced.
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# test_mode is free in the flow, so every mux passes both its clocks. The
# tester drives one of them at a time.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks {core_clk rx_clk* ro_clk}]
