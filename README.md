# octant_concentrator

The octant concentrator gathers the ten link records of one detector octant of a collider experiment's level-1
track trigger for every bunch crossing. It sums their occupancy and track-count fields (L1, 64 bits per crossing),
sorts their tracks by pT and their clusters by phi (L2), keeps the raw stream of the last 64 crossings, and copies
an earlier crossing into a readout buffer on every accept. It is one flat sky130hd block with seven SRAM macros,
clocked at 82.4 MHz (core_clk), with ten forwarded 41.2 MHz link clocks, a 62.5 MHz readout clock and a 20 MHz scan
clock. The specification is doc/spec.rst, and doc/integration.rst and doc/views.rst describe the hand-off.

![routed layout of run 18 (release 1.3), with a legend of units and colours](runs/layout.png)

## Targets

Release 1.3 adds history full (status word 3 bit 30) as a functional ECO on release 1.2's routed database: run 18
(runs/18_history_full_eco.rst), built from commit `a12d113` on a clean rebuild of release 1.2 that repeated run 17
exactly. Its sign-off configuration is signoff/octant_concentrator_eco1.toml. A whole `signoff run --record` of it
started at commit `8dda2bb` and failed antenna on one ECO net (below), so release 1.3 is not signed off.
Release 1.2 is commit `b4a1e32`, run 17, built by `make` from a clean checkout of commit `6762885`
(runs/17_area_recovery.rst); a whole `signoff run --record` on it at `69470c0` and a whole `signoff run --release`
at `851a2a4` both ended in SIGNOFF PASS. Earlier releases are in doc/release_notes.rst and every run in
runs/README.rst. The release 1.3 column below gives run 18's figures from the own scripts and the frozen check;
the other rows of that column wait for its sign-off run.

| Target | Limit | release 1.3 | release 1.2 (base) | Measured by |
|---|---|---|---|---|
| Run and commits | | run 18: ECO database of `a12d113` | run 17 at `b4a1e32`: database of `6762885`, sign-off at `69470c0` and `851a2a4` | |
| ECO frozen figures | added 40, removed 10, resized 20, moved 0, nets rerouted 30 | 6, 2, 0, 0, 25 (frozen check passes 14 of 14) | | signoff frozen |
| Setup, mode func, every corner | slack >= 0 | with the sign-off run | +0.032 ns at ss (u_link7/timeout_count[5] to u_voter/state[3]) | signoff |
| Hold, mode func, every corner | slack >= 0 | with the sign-off run | +0.041 ns at ff | signoff |
| Setup and hold, mode shift, ports included | slack >= 0 | with the sign-off run | setup +7.107 ns at ss, hold +0.041 ns at ff, scan_out hold +0.352 ns at ff | signoff |
| core_clk skew / insertion | 0.6 / 3.5 ns | 0.572 / 3.486 ns at ss, 0.349 / 1.991 at tt, 0.230 / 1.326 at ff | 0.572 / 3.486 ns at ss, 0.349 / 1.991 at tt, 0.230 / 1.326 at ff | `make clock-trees` |
| rx_clk skew / insertion | 0.5 / 3.0 ns | at most 0.105 / 2.089 ns at ss | at most 0.105 / 2.089 ns at ss | `make clock-trees` |
| Clock-pin slew at tt | 150 ps | with the sign-off run | 147.8 ps at worst | signoff |
| Port-register skew, core_clk and scan_clk | 0.5 / 1.5 ns | with the sign-off run | 0.192 / 0.429 ns at ss | signoff |
| Slew, capacitance, port buffers | Liberty and SDC limits | with the sign-off run | no pin over a limit, every corner and mode | signoff |
| Parasitics | every loaded net extracted | with the sign-off run | every net extracted | signoff |
| Antenna, DRC, LVS, routing, equivalence | clean | antenna **fails** on eco1_net_1 (460.9 against 400); DRC, LVS, equivalence to the patched RTL pass | clean (DRC without density, SRAMs as black boxes) | signoff |
| Die area | 6,119,000 to 6,132,000 um2 | with the sign-off run | 6,125,192 um2 (2,928.36 by 2,091.68 um) | signoff goals |
| Placed cells | about 55,000 (first estimate 35,000) | as release 1.2, 6 cells added by the ECO | 55,266 (833,842 um2), taps apart, run 08 | flow |
| Placed WNS, ss, ideal clocks | -0.6 ns | as release 1.2, **open** | -0.96 ns, run 08, **open** | flow/scripts/placed_timing.tcl |
| Utilization outside the keep-out | 46% within 2 points | 47.89% routed | 47.89% routed (46.1% placed, run 04) | `make check-floorplan` |
| Hold-buffer area | under 8% of cell area | 1.87% (16,296.9 of 873,523 um2) | 1.87% (16,296.9 of 873,473 um2) | doc/hold_buffers.rst |
| Sustained crossing rate | 8.0 core cycles | with the sign-off run | 8.00 | bench, +test=workload |
| L1 latency | 16 cycles | with the sign-off run | 12 | every bench run |
| Bench, coverage | 9 runs pass, 90% lines and branches | bench 25 of 25 items on the patched copy (coverage with the sign-off run) | 24 of 24 items, 98.0% lines, 98.3% branches | signoff |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 on the patched copy | 29 of 30, 18 of 20 | signoff |
| Scan shift | every chain | 16 of 16 chains, 12,972 flops, routed netlist | 16 of 16 chains, 12,971 flops, routed netlist | `make scan-shift` |
| No control output unknown after reset | l1_valid, l2_valid, ro_valid | 3 of 3 known, patched RTL | 3 of 3 known | `make reset-x` |
| Static IR drop | 2% per rail | with the sign-off run | VDD 0.469%, VSS 0.446% at 164.2 mW on the workload | signoff |
| Hand-off views | fast clock-to-output below slow, rebuilt views equal | 7,354 points on 1,222 tables pass, rebuilt 7 of 7 | 7,354 points on 1,222 tables pass, rebuilt views equal | `make views`, signoff |

## What is closed and what is open

Closed: the specification, the full-size RTL of every unit (frozen at `3bfc859`), the reference model, the
protocol models, the unit tests and the testbench, the constraints of both modes, and the flow from RTL to GDS
with its ECO stage. Release 1.2 is signed off. Release 1.3's ECO is built: the patched RTL, model and bench pass
the bench and mutants on the patched copy, the frozen check passes with every goal met, and the clock-tree,
hold-buffer, floorplan, scan-shift and four-state reset scripts pass on its database. views/ and
doc/hold_buffers.rst are release 1.3's. A clean rebuild of release 1.2 on this machine repeated run 17 byte for
byte.

Open: release 1.3 is not signed off. Its whole sign-off run (build/signoff/run18, started at `8dda2bb`) had
passed rebuilt, lock, design, size, structure, frozen, equiv, bench (25 of 25), lvs, crossings, drc, parasitics,
electrical, slack (45 of 45, both modes at every corner), corners, macros, power, ir, mutants, exceptions, clocks,
sdc and constrained, and failed
antenna on one ECO net: eco1_net_1 reaches a met3 ratio of 460.9 against 400 at eco1_gate_0/A1, because the ECO
stage repairs no antenna on its new wiring (signoff/pending). The run ended in SIGNOFF FAIL (30 passed; failed:
antenna), so runs/signoff.csv has no rows of release 1.3. The placed WNS of the
trial netlist stands in signoff/pending. One mutant of 30 and two of 20 control mutants survive the bench, for the
reasons in doc/design_review.rst (Mutant survivors). Routed utilization, core_clk insertion at ss and setup at ss
meet their bounds with little room. A clean rebuild on one other machine did not repeat run 17's database
(release notes, Known limits of release 1.2). The clock, budget and power tables of doc/integration.rst are still
run 15's.

## Building

Every result is rebuilt from committed files into build/, which is not part of the repository. build/ may be a
symbolic link to an empty folder on a larger disk, and a clean rebuild starts from such a folder. `make views`
builds the flow, the ECO stage and the hand-off views, and `make signoff` then judges them.

| Command | What it does |
|---|---|
| `make ci` | the test command that .ci/run calls: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check, the bad-input cases of the hold-buffer and Liberty view checks, and the ECO configuration's lock, design and bench checks on the patched copy (its measured times are in runs/README.rst) |
| `make place` | synthesis, floorplan, scan insertion and placement, a database per stage under build/flow |
| `make cts`, `make route`, `make final` | clock tree, routing, GDS |
| `make eco` | two repair rounds on the routed database (flow variant eco), which give release 1.2's final database |
| `make eco1-source`, `make eco1` | the patched copy of the RTL, model and bench under build/eco1, and the history-full ECO on release 1.2's database (flow variant eco1), release 1.3's final database |
| `make views` | the flow, then the hand-off views in build/handoff: GDS, netlist, LEF, Liberty and SPEF of each corner, both modes' SDC, the hold-buffer report and a checksum manifest |
| `make handoff` | the hand-off views from the final results as they stand |
| `make signoff` | both databases and release 1.3's views, a whole `signoff run` of each configuration, and the project's own scripts on the ECO's database |
| `signoff run signoff/octant_concentrator.toml --release` | the sign-off with the release bars, under which no item may be open (a run of its own, since `--record` is refused beside it) |
| `make clock-trees`, `make hold-buffers`, `make check-floorplan`, `make scan-shift`, `make reset-x` | the project's own scripts, one at a time |
| `make test-cases` | each own check on an input that it must reject |
| `make model` | the Murphi models of the framing, link reset and readout flush protocols (outside CI) |
| `make link-test`, `make datapath-test`, `make readout-test`, `make model-test` | unit tests |

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/octant_concentrator.toml` is signed off. The flow uses OpenROAD-flow-scripts ($FLOW_HOME),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 and the sky130A kit with its SRAM macros
($PDK_ROOT). `make model` needs rumur (Debian package) and a C compiler.
