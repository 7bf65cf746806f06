# octant_concentrator

The octant concentrator gathers the ten link records of one detector octant of a collider experiment's level-1
track trigger for every bunch crossing. It sums their occupancy and track-count fields (L1, 64 bits per crossing),
sorts their tracks by pT and their clusters by phi (L2), keeps the raw stream of the last 64 crossings, and copies
an earlier crossing into a readout buffer on every accept. It is one flat sky130hd block with seven SRAM macros,
clocked at 82.4 MHz (core_clk), with ten forwarded 41.2 MHz link clocks, a 62.5 MHz readout clock and a 20 MHz scan
clock.

![routed layout of run 08](runs/layout.png)

The block is **not signed off**. The RTL is frozen at commit `3bfc859` (doc/spec.rst, RTL freeze). No routed
database of the frozen RTL exists yet. The figures below come from two routed runs of earlier RTL, each named with
its commit in [runs/README.rst](runs/README.rst):

- run 06, commit `84d1b4e` (stock clock tree), judged by a whole `signoff run` in both modes at every corner;
- run 08, commit `1899288` (hand-planned core_clk trunk, the first T1 fix), routed to GDS; its whole `signoff
  run` had not finished when these figures were written.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, every corner, mode func | slack >= 0 | -0.020 ns at ss_100C_1v60 (2 endpoints, history write data) | run 06, signoff | open |
| Hold, every corner, mode func | slack >= 0 | +0.0025 ns at ff_n40C_1v95 | run 06, signoff | met |
| Hold, mode shift | slack >= 0 | -1.79 ns at ss (scan_out of the rx chains), -1.33 ns scan_in to a history flop | run 06, signoff | open |
| core_clk skew / insertion | 0.6 / 3.5 ns | 2.086 / 6.815 ns at ss (stock tree) | run 06, `scripts/clock_trees.tcl` | open |
| rx_clk skew / insertion | 0.5 / 3.0 ns | at most 0.055 / 1.945 ns at ss | run 06, `scripts/clock_trees.tcl` | met |
| Clock-pin slew at typical | 150 ps | 490.7 ps on 15 history read-data flops | run 06, signoff | open |
| Port-register skew, core_clk | 0.5 ns | 0.543 ns (l1_valid) | run 06, signoff | open |
| Port-register skew, scan_clk | 1.5 ns | 3.01 ns at ss | run 06, signoff | open |
| Placed cells | about 35,000 | 55,266 (833,842 um2), taps apart | run 08 | over, see below |
| Utilization outside the keep-out | 46% | 46.1% placed (run 04), 48.57% routed (run 06), 48.08% routed (run 08) | `make check-floorplan` | met placed, over routed |
| Hold-buffer area | under 8% of cell area | 1.72% (15,681 um2 of 911,800); needed 0.80 to 0.87% in func, 0.42 to 0.55% in shift | run 06, `make hold-buffers` | met |
| Setup after the clock tree, flow estimate | slack >= 0 | +0.002 ns after the tree, +0.001 ns after global route | run 08 | met (estimate) |
| Sustained crossing rate | 8.0 core cycles | 8.00 | bench +test=workload | met |
| L1 latency, every run | 16 cycles | 12 | every bench run | met |
| Bench, coverage | 9 runs pass, 90% lines and branches | 24 of 24 items, coverage passes | commit `1cdbc32` (frozen RTL), signoff | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 16 of 20 in control; the check passes | commit `1cdbc32` (frozen RTL, final bench), `signoff --only lock,design,bench,coverage,mutants` | met |
| Scan shift, every chain | 16 chains | 16 of 16 pass on the routed netlist (12,971 flops) | run 06, `make scan-shift` | met |
| Static IR drop, power | 2% per rail | signoff ir passes; 172.9 mW on the workload | run 06, signoff | met |
| DRC, LVS, antennas, routing | clean | signoff drc (density not checked), lvs, antenna and routing pass | run 06, signoff | met |
| No control output unknown after reset (four-state) | l1_valid, l2_valid, ro_valid | 3 of 3 known | `make reset-x` | met |

## What is closed and what is open

Closed: the specification (doc/), the full-size RTL of every unit, the reference model and its vectors, the
protocol models (`make model`), the unit tests, all nine testbench runs with 90% coverage, the constraints of both
modes, and the flow from RTL to GDS with the hand-planned core_clk trunk. Finding T1 of the design review (a link
resumed far out of range stopped framing) is fixed in two parts, both covered by `make link-test`.

Open, each listed in signoff/pending or below: hold and port-register skew in mode shift (the
scan_clk branches reach the twelve clock muxes at different depths; a scripted ECO stage,
flow/scripts/eco_shift_hold.tcl, is written and was tried on run 06's routed database), the setup miss of 20 ps and
the clock-pin slew on the history flops in run 06, core_clk skew and insertion (the trunk of run 08 reached 3.86 and
1.01 ns at ss before routing, against 3.5 and 0.6), and a routed run and a whole sign-off of the frozen RTL. Run
08's netlist declared each trunk net under its driver's name, which Icarus rejects; the trunk script names nets
apart since commit 5529599, so the frozen RTL's run must build its tree again. The
placed cell count is well above the planned 35,000 because the two merge networks are about twice their estimates;
LINK_FIFO_DEPTH is therefore 6, the legal depth nearest 35,000 (runs/01_first_synthesis.rst).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run signoff/octant_concentrator.toml` is signed off. It also uses OpenROAD-flow-scripts ($FLOW_HOME),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 and the sky130A kit with its SRAM macros
($PDK_ROOT). `make model` needs rumur (Debian package) and a C compiler.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run ... --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make place` | synthesis, floorplan, scan insertion and placement, a database per stage under build/flow |
| `make route`, `make final` | clock tree, routing, GDS |
| `make signoff` | the whole flow, a full `signoff run`, and the own scripts (scan shift, four-state reset, clock trees, hold buffers, floorplan) |
| `make views` | hand-off views: GDS, netlist, both modes' SDC, and LEF, Liberty and SPEF for each corner, each corner in a session of its own |
| `make model` | the Murphi models of the framing, link reset and readout flush protocols (outside CI) |
| `make link-test`, `make datapath-test`, `make readout-test`, `make model-test` | unit tests |

build/ is not part of the repository; every result is rebuilt from committed files.
