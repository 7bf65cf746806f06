# octant_concentrator

The octant concentrator gathers the ten link records of one detector octant of a collider experiment's level-1
track trigger for every bunch crossing. It sums their occupancy and track-count fields (L1, 64 bits per crossing),
sorts their tracks by pT and their clusters by phi (L2), keeps the raw stream of the last 64 crossings, and copies
an earlier crossing into a readout buffer on every accept. It is one flat sky130hd block with seven SRAM macros,
clocked at 82.4 MHz (core_clk), with ten forwarded 41.2 MHz link clocks, a 62.5 MHz readout clock and a 20 MHz scan
clock. The specification is doc/spec.rst, and doc/integration.rst and doc/views.rst describe the hand-off.

![routed layout of run 20, with a legend of units and colours](runs/layout.png)

## Targets

Run 20 (runs/20_late_link_mend.rst) lays the block out from the RTL of commit `b41917e`, which carries the history-full
status bit (status word 3 bit 30) and the framing repairs, with the flow of commit `52a3a25`. Its database was built
by `make eco` in a build folder that held run 19; every stage ran again from synthesis. Its views, hold-buffer
report and layout picture are committed (`ac91491`). A whole `signoff run --record` of it at `ac91491` ended in
SIGNOFF FAIL: 29 checks passed, and slack failed on one hold endpoint at ff_n40C_1v95 by 0.001 ns (a scan path
inside u_history/u_bank1, in both modes). So run 20 is not signed off, no release was made from it, and
runs/signoff.csv still holds release 1.2's rows. Release 1.3 (run 18,
an ECO on release 1.2) was never signed off. Release 1.2 is commit `b4a1e32`, run 17, signed off by
`signoff run --record` and `--release` (SIGNOFF PASS). Earlier releases are in doc/release_notes.rst and every
run in runs/README.rst. The figures of this README come from run 20's database and its sign-off run at commit `ac91491`, unless a row names another.

| Target | Limit | run 20 | release 1.2 (run 17) | Measured by |
|---|---|---|---|---|
| Run and commits | | run 20: RTL of `b41917e`, database of `52a3a25` | run 17 at `b4a1e32` | |
| Setup, mode func, every corner | slack >= 0 | +0.078 ns at ss | +0.032 ns at ss | signoff |
| Hold, modes func and shift, every corner | slack >= 0 | **-0.001 ns at ff**, 1 of 31,748 endpoints (u_history/u_bank1/read_data[8] to read_data[9]/SCD) | +0.041 ns at ff | signoff |
| Setup, mode shift | slack >= 0 | +5.636 ns at ss | +7.107 ns at ss | signoff |
| core_clk skew / insertion | 0.6 / 3.5 ns | **missed at ss: 0.658 / 3.594 ns**; tt 0.402 / 2.054, ff 0.272 / 1.375 | 0.572 / 3.486 ns at ss | `make clock-trees` |
| rx_clk skew / insertion | 0.5 / 3.0 ns | at most 0.109 / 2.140 ns at ss | at most 0.105 / 2.089 ns at ss | `make clock-trees` |
| Clock-pin slew at tt | 150 ps | 146.6 ps at worst | 147.8 ps | signoff |
| Port skew, slew, capacitance, fanout, port buffers, parasitics | sign-off, Liberty and SDC limits | every item passes | passes | signoff |
| Antenna, DRC, LVS, routing, equivalence, crossings | clean | clean (DRC without density, SRAMs as black boxes) | clean | signoff |
| Die area | 6,119,000 to 6,132,000 um2 | 6,125,192 um2 (2,928.36 by 2,091.68 um) | the same | signoff goals |
| Static IR drop, power | 2% per rail | 0.469% at 164.5 mW on the workload | 0.469% at 164.2 mW | signoff |
| Placed WNS, ss, ideal clocks | -0.6 ns | **open** (-0.96 ns in run 08) | **open** | flow/scripts/placed_timing.tcl |
| Utilization outside the keep-out | 46% within 2 points | 47.98% routed | 47.89% routed | `make check-floorplan` |
| Hold-buffer area | under 8% of cell area | 1.89% (1,745 buffers, 16,582.2 um2) | 1.87% | doc/hold_buffers.rst |
| Bench, coverage, mutants | 9 runs pass, 90% lines and branches; 85% of 30, 70% of 20 | 26 of 26 items, 97.8% lines, 97.9% branches, 29 of 30 and 17 of 20 | 24 of 24, 98.0%, 98.3%, 29 of 30, 18 of 20 | signoff |
| Scan shift | every chain | 16 of 16 chains, 13,053 flops, routed netlist | 16 of 16 | `make scan-shift` |
| No control output unknown after reset | l1_valid, l2_valid, ro_valid | 3 of 3 known | 3 of 3 | `make reset-x` |
| Hand-off views | fast below slow, rebuilt views equal | 7,354 points on 1,222 tables pass, rebuilt 7 of 7 | pass | `make views`, signoff |
| Framing unit bench | every case | **6 of 12** runs pass: framing_tb fails at every depth on the open faults F10 and F11 alone | | `make link-test` |

## What is closed and what is open

Closed: the specification, the RTL of every unit, the reference model, the protocol models, the unit tests and the
testbench, the constraints of both modes, and the flow from RTL to GDS with its ECO stage. The framing faults of
the last review are mended in the RTL: one link LINK_FIFO_DEPTH - 1 to LINK_FIFO_DEPTH words behind nine others
close together is now left out (F8), and a wrong tag two crossings ahead on the latest link no longer restarts
the voter at depths 8 and 12 (F4, F9). The alignment models pass with the RTL's rules, so Q9 is closed. Run 19's
sign-off faults (clock-pin slew at tt, slew at ss) have flow fixes, and run 20 was laid out with them: its sign-off passes clock-pin slew (146.6 ps) and slew. The
scripts and patches of release 1.3's ECO lie in eco/release13, outside the build and CI.

Open:
- Run 20 is not signed off: hold misses by 0.001 ns at ff on one scan path (u_history/u_bank1/read_data[8] to
  read_data[9]/SCD, Q straight to SCD across two memory trunks), which the ECO's own extraction read at +0.014 ns.
  A scripted hold-buffer step on the routed database, then a whole sign-off, is the next change (runs/20).
- Framing faults F10 and F11 (doc/design_review.rst): with the nine in-skew links spread over 1.75 words or more
  and one link beyond the absorbable skew, the voter's late side, taken from the high threshold, can leave the
  earliest in-skew links out for good; at depth 12 a mirror case leaves the latest in-skew link out. Their
  framing_tb cases fail, so `make link-test` passes 6 of 12. The beyond-the-skew alignment models fail on the
  same mechanism (Q8, models chapter). No RTL fix exists yet.
- core_clk at ss misses its targets in run 20 (0.658 ns skew, 3.594 ns insertion), after run 19 had missed
  insertion by 3 ps. The latest sink is the leaf that the split now moves to its registers (runs/20).
- The ECO session's dont_use list misses probec_*; flow/scripts/eco_masters.tcl swaps such a cell back after
  the three rounds.
- Control mutant 102 is now killed by a +test=framing case; 104, 105 and 110 survive the bench (doc/design_review.rst, Mutant survivors).
- The placed WNS of the trial netlist stands in signoff/pending. The clock, budget and power tables of
  doc/integration.rst are still run 15's. CI was not run locally on these commits.

## Building

Every result is rebuilt from committed files into build/, which is not part of the repository. build/ may be a
symbolic link to an empty folder on a larger disk, and a clean rebuild starts from such a folder. `make views`
builds the flow, the ECO stage and the hand-off views, and `make signoff` then judges them.

| Command | What it does |
|---|---|
| `make ci` | the test command that .ci/run calls: sign-off's lock, design, bench, coverage and mutant checks, the four-state reset simulation, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check, scan shift on the placed netlist, and the bad-input cases of the hold-buffer and Liberty view checks |
| `make place` | synthesis, floorplan, scan insertion and placement, a database per stage under build/flow |
| `make cts`, `make route`, `make final` | clock tree, routing, GDS |
| `make eco` | three repair rounds on the routed database (flow variant eco), which give the final database |
| `make views` | the flow, then the hand-off views in build/handoff: GDS, netlist, LEF, Liberty and SPEF of each corner, both modes' SDC, the hold-buffer report and a checksum manifest |
| `make handoff` | the hand-off views from the final results as they stand |
| `make signoff` | the views, a whole `signoff run` of signoff/octant_concentrator.toml, and the project's own scripts on the final database |
| `signoff run signoff/octant_concentrator.toml --record` | the whole sign-off, which also writes runs/signoff.csv |
| `signoff run signoff/octant_concentrator.toml --release` | the sign-off with the release bars, under which no item may be open (a run of its own, since `--record` is refused beside it) |
| `make clock-trees`, `make hold-buffers`, `make check-floorplan`, `make scan-shift`, `make reset-x` | the project's own scripts, one at a time |
| `make test-cases` | each own check on an input that it must reject |
| `make model` | the Murphi models of the framing, link reset and readout flush protocols (outside CI) |
| `make link-test`, `make datapath-test`, `make readout-test`, `make model-test` | unit tests (outside CI) |

The scripts and patches of release 1.3's ECO lie in eco/release13, outside the build and CI. They run at commit
`cc1b114`, where they lay in mk/, eco/, signoff/ and flow/scripts/ (eco/release13/README.rst).

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/octant_concentrator.toml` is signed off. The flow uses OpenROAD-flow-scripts ($FLOW_HOME),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 and the sky130A kit with its SRAM macros
($PDK_ROOT). `make model` needs rumur (Debian package) and a C compiler.
