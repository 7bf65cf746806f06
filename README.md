# octant_concentrator

The octant concentrator gathers the ten link records of one detector octant of a collider experiment's level-1
track trigger for every bunch crossing. It sums their occupancy and track-count fields (L1, 64 bits per crossing),
sorts their tracks by pT and their clusters by phi (L2), keeps the raw stream of the last 64 crossings, and copies
an earlier crossing into a readout buffer on every accept. It is one flat sky130hd block with seven SRAM macros,
clocked at 82.4 MHz (core_clk), with ten forwarded 41.2 MHz link clocks, a 62.5 MHz readout clock and a 20 MHz scan
clock.

![routed layout of run 08](runs/layout.png)

The block is **not signed off**. The RTL is frozen at commit `3bfc859` (doc/spec.rst, RTL freeze). No routed
database of the frozen RTL exists yet. The figures below come from two routed runs of earlier RTL, each judged by
a whole `signoff run` in both modes at every corner and named with its commit in
[runs/README.rst](runs/README.rst):

- run 08, commit `1899288` (hand-planned core_clk trunk, the first T1 fix), its trunk's net names and supply pins
  mended on the routed database by flow/scripts/eco_names_supplies.tcl;
- run 06, commit `84d1b4e` (stock clock tree), shown where run 08 gives no figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, every corner, mode func | slack >= 0 | -0.127 ns at ss_100C_1v60 (1 endpoint, an SRAM read path); met at tt and ff | run 08, signoff | open |
| Hold, every corner, mode func | slack >= 0 | +0.076 ns at ff_n40C_1v95 | run 08, signoff | met |
| Setup, mode shift | slack >= 0 | +4.65 ns at ss | run 08, signoff | met |
| Hold, mode shift | slack >= 0 | -0.92 ns at ss at scan_out, -0.25 ns scan_in to a history flop | run 08, signoff | open |
| core_clk skew / insertion | 0.6 / 3.5 ns | 1.174 / 3.791 ns at ss, 0.654 / 2.139 at tt, 0.428 / 1.438 at ff | run 08, `scripts/clock_trees.tcl` | open |
| rx_clk skew / insertion | 0.5 / 3.0 ns | at most 0.122 / 2.055 ns at ss | run 08, `scripts/clock_trees.tcl` | met |
| Clock-pin slew at typical | 150 ps | 470.5 ps, 178 pins near the history banks | run 08, signoff | open |
| Port-register skew, core_clk | 0.5 ns | within the limit | run 08, signoff | met |
| Port-register skew, scan_clk | 1.5 ns | 2.24 ns at ss | run 08, signoff | open |
| Slew, capacitance, port buffers | Liberty and SDC limits | 1,242 pins over 1 ns at ss (antenna diodes), 5 over capacitance, 10 scan_in ports unbuffered | run 08, signoff | open |
| Placed cells | about 35,000 | 55,266 (833,842 um2), taps apart | run 08 | over, see below |
| Placed WNS, ss, ideal clocks | -0.6 ns | -0.96 ns (voter state, first track bank); +0.002 ns after the tree (flow) | run 08 | open |
| Utilization outside the keep-out | 46% | 46.1% placed (run 04), 48.08% routed (run 08) | `make check-floorplan` | met placed, over routed |
| Hold-buffer area | under 8% of cell area | 1.66% (14,603 um2 of 882,052; 8,998 on the rx_data ports); needed at most 0.74% in func, 0.12% in shift | run 08, `make hold-buffers` | met |
| Sustained crossing rate | 8.0 core cycles | 8.00 | bench +test=workload | met |
| L1 latency, every run | 16 cycles | 12 | every bench run | met |
| Bench, coverage | 9 runs pass, 90% lines and branches | 24 of 24 items, coverage passes | commit `1cdbc32` (frozen RTL), signoff | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 16 of 20 in control; the check passes | commit `1cdbc32` (frozen RTL, final bench), `signoff --only lock,design,bench,coverage,mutants` | met |
| Scan shift, every chain | 16 chains | 16 of 16 pass on the routed netlist (12,971 flops) | runs 06 and 08, `make scan-shift` | met |
| No control output unknown after reset (four-state) | l1_valid, l2_valid, ro_valid | 3 of 3 known | `make reset-x` | met |
| Static IR drop, power | 2% per rail | signoff ir passes; 162.9 mW on the workload | run 08, signoff | met |
| DRC, LVS, antennas, routing | clean | drc (density not checked), lvs, antenna and routing pass | run 08, signoff | met |

## What is closed and what is open

Closed: the specification (doc/), the full-size RTL of every unit, the reference model and its vectors, the
protocol models (`make model`), the unit tests, all nine testbench runs with 90% coverage, the constraints of both
modes, and the flow from RTL to GDS with the hand-planned core_clk trunk. Finding T1 of the design review (a link
resumed far out of range stopped framing) is fixed in two parts, both covered by `make link-test`.

Open, each listed in signoff/pending with its figure: a routed run and a whole sign-off of the frozen RTL;
hold and port-register skew in mode shift (the scan_clk branches reach the twelve clock muxes at different depths;
flow/scripts/eco_shift_hold.tcl, the scripted repair on the routed database, inserts the delay cells but its
detailed route still stops on DRT-1010); the SRAM read path 0.127 ns short at ss; clock-pin slew near the history
banks; slew at the antenna diodes added after detailed routing; unbuffered scan_in ports; core_clk skew and
insertion; placed WNS. `make signoff` and `make views` have not yet been run end to end (the view script was run
for one corner on run 06). The placed cell count is well above the planned 35,000 because the two merge networks
are about twice their estimates; LINK_FIFO_DEPTH is therefore 6, the legal depth nearest 35,000
(runs/01_first_synthesis.rst).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run signoff/octant_concentrator.toml` is signed off. It also uses OpenROAD-flow-scripts ($FLOW_HOME),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 and the sky130A kit with its SRAM macros
($PDK_ROOT). `make model` needs rumur (Debian package) and a C compiler.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command (about 67 minutes in a fresh clone of commit `eeeb2a1`, against an aim of 20; it passed): `signoff run ... --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make place` | synthesis, floorplan, scan insertion and placement, a database per stage under build/flow |
| `make route`, `make final` | clock tree, routing, GDS |
| `make signoff` | the whole flow, a full `signoff run`, and the own scripts (scan shift, four-state reset, clock trees, hold buffers, floorplan) |
| `make views` | hand-off views: GDS, netlist, both modes' SDC, and LEF, Liberty and SPEF for each corner, each corner in a session of its own |
| `make model` | the Murphi models of the framing, link reset and readout flush protocols (outside CI) |
| `make link-test`, `make datapath-test`, `make readout-test`, `make model-test` | unit tests |

build/ is not part of the repository; every result is rebuilt from committed files.
