# octant_concentrator: limits from the specification
kind = "block"
kit = "sky130hd"

# ceiling of twice the planned 35,000 placed cells
cells = 70000

# setup at ss with 5% OCV, hold at every corner
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 2.0

# longest bound on a crossing or an asynchronous input, within one core_clk period
[timing]
max_delay_ns = 12.0

# clocks, setup uncertainty 3% of each period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.1359
uncertainty_ns = [0.05, 0.3641]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 24.2718
uncertainty_ns = [0.05, 0.7282]

[[timing.clock]]
name = ["ro_clk"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# west, links: source synchronous, so counted from the rx_clk edge at its pin
[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.8, 9.7]
against = "pin"

# east, trigger processor
[[timing.port]]
name = ["l1_*", "l2_*"]
modes = ["func"]
output_ns = [-0.3, 6.5]

# south, command stream and readout
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 6.1]

[[timing.port]]
name = ["ro_ready"]
modes = ["func"]
input_ns = [0.0, 7.2]

[[timing.port]]
name = ["ro_data*", "ro_valid"]
modes = ["func"]
output_ns = [0.0, 6.4]

# south, scan pins: tester budget of 30% of the shift period
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0.0, 30.0]

# every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# the readout SRAM shares its macro with the history, so it is charged 8 mW too, above its 5 mW
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

# one crossing every 8 core cycles, sustained
[[goal]]
figure = "bench_crossing_cycles"
max = 8.0

# L1 sums within 16 core cycles of a crossing's first aligned word, in every run
[[goal]]
figure = "bench_max_l1_latency_cycles"
max = 16.0

# outline of aspect 1.4, width over height
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.386
max = 1.414

# outline frozen with the RTL: 2,928.36 by 2,091.68 um, 46% utilization outside the keep-out
[[goal]]
figure = "die_area_um2"
min = 6119000
max = 6132000
