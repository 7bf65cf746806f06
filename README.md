# octant_concentrator

The octant concentrator gathers the ten link records of one detector octant of a collider experiment's level-1
track trigger for every bunch crossing. It sums their occupancy and track-count fields (L1, 64 bits per crossing),
sorts their tracks by pT and their clusters by phi (L2), keeps the raw stream of the last 64 crossings, and copies
an earlier crossing into a readout buffer on every accept. It is one flat sky130hd block with seven SRAM macros,
clocked at 82.4 MHz (core_clk), with ten forwarded 41.2 MHz link clocks, a 62.5 MHz readout clock and a 20 MHz scan
clock.

![routed layout of run 08](runs/layout.png)

The block is **not signed off**. The RTL is frozen at commit `3bfc859` (doc/spec.rst, RTL freeze). Its first
routed database, run 09 (flow of commit `aaabd20`), was judged by a whole `signoff run` in both modes at every
corner: 25 checks pass, and antenna, electrical, slack, clocks and the record are missed (runs/09_frozen_rtl.rst).
Run 10 (commit `6ed8db0` and its parents back to `f371394`) takes each of those misses at its cause; its record is
runs/10_closure_classes.rst. The table gives run 09's figures, and run 08's or another run's where the column
says so.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, every corner, mode func | slack >= 0 | -0.164 ns at ss_100C_1v60 (2 endpoints, history read paths); +2.27 at tt, +3.32 at ff | run 09, signoff | open |
| Hold, every corner, mode func | slack >= 0 | +0.058 ns at ff_n40C_1v95 | run 09, signoff | met |
| Setup, mode shift | slack >= 0 | +6.88 ns at ss | run 09, signoff | met |
| Hold, mode shift | slack >= 0 | -0.688 ns at ss at scan_out[1], -0.425 ns scan_in[12] to a history flop | run 09, signoff | open |
| core_clk skew / insertion | 0.6 / 3.5 ns | 1.174 / 3.791 ns at ss, 0.654 / 2.139 at tt, 0.428 / 1.438 at ff | run 08, `scripts/clock_trees.tcl` | open |
| rx_clk skew / insertion | 0.5 / 3.0 ns | at most 0.122 / 2.055 ns at ss | run 08, `scripts/clock_trees.tcl` | met |
| Clock-pin slew at typical | 150 ps | 438.2 ps, 158 pins (history read registers) | run 09, signoff | open |
| Port-register skew, core_clk | 0.5 ns | within the limit | run 09, signoff | met |
| Port-register skew, scan_clk | 1.5 ns | 1.953 ns at ss | run 09, signoff | open |
| Slew, capacitance, port buffers | Liberty and SDC limits | 1,173 pins over 1 ns at ss (worst 1.462 ns), 7 dout pins over capacitance, 9 scan_in ports unbuffered | run 09, signoff | open |
| Antenna | kit rules | 1 net, ratio 654 at a history read register | run 09, signoff | open |
| Die area | 6,119,000 to 6,132,000 um2 | 6,125,192 um2 (2,928.36 by 2,091.68 um) | run 09, signoff goals | met |
| Placed cells | about 55,000 (first estimate 35,000) | 55,266 placed (833,842 um2), taps apart; 65,534 instances routed | run 08, run 09 | met |
| Placed WNS, ss, ideal clocks | -0.6 ns | -0.96 ns (voter state, first track bank); met after the tree | run 08 | open |
| Utilization outside the keep-out | 46% | 46.1% placed (run 04), 48.08% routed (run 08) | `make check-floorplan` | met placed, over routed |
| Hold-buffer area | under 8% of cell area | 1.66% (14,608 um2 of 882,052; 9,002 on ports, mostly the east outputs); needed at most 0.74% in func, 0.12% in shift | run 08, doc/hold_buffers.rst | met |
| Sustained crossing rate | 8.0 core cycles | 8.00 | bench +test=workload | met |
| L1 latency, every run | 16 cycles | 12 | every bench run | met |
| Bench, coverage | 9 runs pass, 90% lines and branches | 24 of 24 items, 98.0% lines, 98.3% branches | run 09, signoff | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 16 of 20 in control | run 09, signoff | met |
| Scan shift, every chain | 16 chains | 16 of 16 pass on the routed netlist (12,971 flops) | runs 06 and 08, `make scan-shift` | met |
| No control output unknown after reset (four-state) | l1_valid, l2_valid, ro_valid | 3 of 3 known | `make reset-x` | met |
| Static IR drop, power | 2% per rail | 0.469% (8.44 mV); 162.45 mW on the workload | run 09, signoff | met |
| DRC, LVS, routing, equivalence, gate-level simulation | clean | pass (drc without density, SRAMs as black boxes) | run 09, signoff | met |

## What is closed and what is open

Closed: the specification (doc/), the full-size RTL of every unit, frozen at `3bfc859`, the reference model and
its vectors, the protocol models (`make model`), the unit tests, all nine testbench runs with 98% coverage, the
constraints of both modes, the flow from RTL to GDS with the hand-planned core_clk trunk, the hand-off views
(`make views`, doc/views.rst; views/ holds run 08's text views), the hold-buffer report (doc/hold_buffers.rst,
run 08) and the integration notes (doc/integration.rst, run 08's figures).

Open, each in signoff/pending with its figure: the layout misses of run 09 listed above, which run 10 addresses
(read registers placed at their SRAMs, a balanced scan_clk tree, scan port buffers, repair margins, taps at their
registers' centroid); core_clk skew and insertion; placed WNS; routed utilization. The ECO stage (`make eco`,
flow/scripts/eco.tcl) legalizes and routes its repairs on the routed database, but has not yet finished on a
database. `signoff ... --release` has not been run, and `[[rebuilt]]` is not yet in the configuration.

The planned size is about 55,000 placed cells, not the first estimate of 35,000: the two merge networks measured
about twice their estimates at the first synthesis, and LINK_FIFO_DEPTH is 6, the legal depth nearest the
estimate (runs/01_first_synthesis.rst). The outline was fixed from the measured cell area at RTL freeze
(doc/spec.rst, Floorplan).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run signoff/octant_concentrator.toml` is signed off. It also uses OpenROAD-flow-scripts ($FLOW_HOME),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 and the sky130A kit with its SRAM macros
($PDK_ROOT). `make model` needs rumur (Debian package) and a C compiler.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command (about 67 minutes in a fresh clone of commit `eeeb2a1`, under the bound of about 90; it passed): `signoff run ... --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check, and the bad-input cases of the hold-buffer and Liberty view checks |
| `make place` | synthesis, floorplan, scan insertion and placement, a database per stage under build/flow |
| `make cts`, `make route`, `make final` | clock tree, routing, GDS |
| `make eco` | repair on the routed database, new cells legalized and touched nets routed again, as flow variant eco |
| `make signoff` | the whole flow, the hand-off views, a full `signoff run`, and the own scripts (scan shift, four-state reset, clock trees, hold buffers, floorplan) |
| `make views` | hand-off views: GDS, netlist, LEF, Liberty and SPEF for each corner (each Liberty in a session of its own), both modes' standalone SDC, the hold-buffer report and a checksum manifest (`make handoff` on existing results) |
| `make model` | the Murphi models of the framing, link reset and readout flush protocols (outside CI) |
| `make link-test`, `make datapath-test`, `make readout-test`, `make model-test` | unit tests |

build/ is not part of the repository; every result is rebuilt from committed files.
