# octant_concentrator

The octant concentrator gathers the ten link records of one detector octant of a collider experiment's level-1
track trigger for every bunch crossing. It sums their occupancy and track-count fields (L1, 64 bits per crossing),
sorts their tracks by pT and their clusters by phi (L2), keeps the raw stream of the last 64 crossings, and copies
an earlier crossing into a readout buffer on every accept. It is one flat sky130hd block with seven SRAM macros,
clocked at 82.4 MHz (core_clk), with ten forwarded 41.2 MHz link clocks, a 62.5 MHz readout clock and a 20 MHz scan
clock.

![placed layout](runs/layout.png)

The block is **not signed off**. The figures below come from commit `ac6a6a1` (RTL, constraints and flow
scripts) and the runs named in [runs/README.rst](runs/README.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, ss_100C_1v60, mode func | slack >= 0 | -1.75 ns placed, -0.113 ns after the clock tree (flow estimate) | run 04 | open |
| Placed cells | about 35,000 | 56,874 (840,417 um2), taps apart | run 04 | over, see below |
| Sustained crossing rate | 8.0 core cycles | 8.00 | bench +test=workload | met |
| L1 latency, every run | 16 cycles | 12 | every bench run | met |
| Die aspect (width / height) | 1.386 to 1.414 | 1.400 | floorplan | met |
| Utilization outside the keep-out | 46% | 46.13% | run 04 | met |
| Scan shift, every chain | 16 chains | 16 of 16 pass on the placed netlist (12,971 flops) | run 04, `make scan-shift-placed` | met before routing |
| No control output unknown after reset (four-state) | l1_valid, l2_valid, ro_valid | 3 of 3 known | `make reset-x` | met |
| Hold, every corner, both modes | slack >= 0 | not reached | | open |
| core_clk skew / insertion | 0.6 / 3.5 ns | not reached | | open |
| rx_clk skew / insertion | 0.5 / 3.0 ns | not reached | | open |
| Hold buffers | under 8% of cell area | not reached | | open |
| Static IR drop per rail | 2% | not reached | | open |
| DRC, LVS, antennas | clean | not reached | | open |

## What is closed and what is open

Closed: the specification (doc/), the full-size RTL of every unit, the reference model and its vectors, the
protocol models (`make model`), the unit tests, seven of the nine testbench runs, and the constraints of both modes. The flow runs through detailed placement, the
clock tree and global routing (run 04).

Open: detailed routing and the first full sign-off run in both modes, scan shift on the final netlist, the
hand-planned core_clk trunk, scan_clk balance in mode shift, mutants and coverage in CI, and what
signoff/pending lists. Two bench runs fail and stay in as listed misses: align, whose skews still assume depth 8
(a bench fault), and link_errors, which found a start livelock behind a link that resumes far out of range (a
design fault, doc/design_review.rst T1). The placed cell count is well above the planned 35,000 because
the two merge networks are about twice their estimates; LINK_FIFO_DEPTH is therefore 6, the legal depth nearest
35,000 (runs/01_first_synthesis.rst).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run signoff/octant_concentrator.toml` is signed off. It also uses OpenROAD-flow-scripts ($FLOW_HOME),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 and the sky130A kit with its SRAM macros
($PDK_ROOT). `make model` needs rumur (Debian package) and a C compiler.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run ... --only lock,design,bench`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make place` | synthesis, floorplan, scan insertion and placement, a database per stage under build/flow |
| `make route`, `make final` | clock tree, routing, GDS |
| `make signoff` | the whole flow and a full `signoff run` |
| `make model` | the Murphi models of the framing, link reset and readout flush protocols (outside CI) |
| `make link-test`, `make datapath-test`, `make readout-test`, `make model-test` | unit tests |

build/ is not part of the repository; every result is rebuilt from committed files.
