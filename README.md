# octant_concentrator

The octant concentrator gathers the ten link records of one detector octant of a collider experiment's level-1
track trigger for every bunch crossing. It sums their occupancy and track-count fields (L1, 64 bits per crossing),
sorts their tracks by pT and their clusters by phi (L2), keeps the raw stream of the last 64 crossings, and copies
an earlier crossing into a readout buffer on every accept. It is one flat sky130hd block with seven SRAM macros,
clocked at 82.4 MHz (core_clk), with ten forwarded 41.2 MHz link clocks, a 62.5 MHz readout clock and a 20 MHz scan
clock. The specification is doc/spec.rst, and doc/integration.rst and doc/views.rst describe the hand-off.

![routed layout of run 20, with a legend of units and colours](runs/layout.png)

## Targets

The RTL at the head (commit `5994b95` and later) carries every framing repair: the voter's leave-out by arrival and
the held-tag mend (runs/21_leave_out_by_arrival.rst). It is not yet signed off. Run 22 lays it out with the flow of
`b16edbb` from an empty build folder (runs/22_head_layout.rst); at the time of writing its ECO stage is running, and
it has no final database, views or sign-off. The layout rows below are therefore still run 20's, which lays out the
older RTL of `b41917e`, which carries two serious framing faults (design review, F10 and F11: links within the skew
left out for good when one link is beyond it; F12: an aligned link's record discarded on a corrupt tag bit of the
next). Its whole `signoff run --record` at `ac91491` ended in SIGNOFF FAIL on one hold endpoint at ff_n40C_1v95
(-0.001 ns), with 29 checks passing; its record rows were not committed. views/ and doc/hold_buffers.rst are run
20's, so they hold those faults and do not match the RTL at the head. Release 1.2 is commit `b4a1e32`, run 17,
signed off by `signoff run --record` and `--release` (SIGNOFF PASS), and runs/signoff.csv holds its rows. Release
1.3 (run 18, an ECO on release 1.2) was never signed off. Earlier releases are in doc/release_notes.rst and every
run in runs/README.rst. The RTL rows come from build/signoff/bench_main, `make link-test`, `make model` and `make
reset-x` on `5994b95`, and the layout rows from run 20's database and its sign-off run at `ac91491`.

| Target | Limit | RTL of `5994b95` | run 20 (RTL of `b41917e`) | release 1.2 (run 17) | Measured by |
|---|---|---|---|---|---|
| Bench, coverage, mutants | 9 runs pass, 90% lines and branches; 85% of 30, 70% of 20 | 26 of 26 items, 96.9% lines, 97.2% branches, 28 of 30 and 17 of 20 | 26 of 26, 97.8%, 97.9%, 29 of 30, 17 of 20 | 24 of 24, 98.0%, 98.3%, 29 of 30, 18 of 20 | signoff |
| Framing unit bench | every case | 12 of 12 runs pass | 6 of 12 (F10, F11) | | `make link-test` |
| Protocol models | every model of the default list | 9 of 9 pass | 6 of 6 of its list | | `make model` |
| Setup, mode func, every corner | slack >= 0 | not laid out | +0.078 ns at ss | +0.032 ns at ss | signoff |
| Hold, modes func and shift, every corner | slack >= 0 | not laid out | **-0.001 ns at ff**, 1 of 31,748 endpoints | +0.041 ns at ff | signoff |
| Setup, mode shift | slack >= 0 | not laid out | +5.636 ns at ss | +7.107 ns at ss | signoff |
| core_clk skew / insertion | 0.6 / 3.5 ns | not laid out | **missed at ss: 0.658 / 3.594 ns**; tt 0.402 / 2.054, ff 0.272 / 1.375 | 0.572 / 3.486 ns at ss | `make clock-trees` |
| rx_clk skew / insertion | 0.5 / 3.0 ns | not laid out | at most 0.109 / 2.140 ns at ss | at most 0.105 / 2.089 ns at ss | `make clock-trees` |
| Clock-pin slew at tt | 150 ps | not laid out | 146.6 ps at worst | 147.8 ps | signoff |
| Port skew, slew, capacitance, fanout, port buffers, parasitics | sign-off, Liberty and SDC limits | not laid out | every item passes | passes | signoff |
| Antenna, DRC, LVS, routing, equivalence, crossings | clean | not laid out | clean (DRC without density, SRAMs as black boxes) | clean | signoff |
| Die area | 6,119,000 to 6,132,000 um2 | the same floorplan | 6,125,192 um2 (2,928.36 by 2,091.68 um) | the same | signoff goals |
| Static IR drop, power | 2% per rail | not laid out | 0.469% at 164.5 mW on the workload | 0.469% at 164.2 mW | signoff |
| Placed WNS, ss, ideal clocks | -0.6 ns | **open: -2.88 ns** (run 22's placement, u_voter/state[0]) | **open** (-0.96 ns in run 08) | **open** | flow/scripts/placed_timing.tcl |
| Utilization outside the keep-out | 46% within 2 points | not laid out | 47.98% routed | 47.89% routed | `make check-floorplan` |
| Hold-buffer area | under 8% of cell area | not laid out | 1.89% (1,745 buffers, 16,582.2 um2) | 1.87% | doc/hold_buffers.rst |
| Scan shift | every chain | not laid out | 16 of 16 chains, 13,053 flops, routed netlist | 16 of 16 | `make scan-shift` |
| No control output unknown after reset | l1_valid, l2_valid, ro_valid | 3 of 3 known | 3 of 3 known | 3 of 3 | `make reset-x` |
| Hand-off views | fast below slow, rebuilt views equal | not laid out | 7,354 points on 1,222 tables pass, rebuilt 7 of 7 | pass | `make views`, signoff |

## What is closed and what is open

Closed: the specification, the RTL of every unit, the reference model, the unit tests and the testbench, the
constraints of both modes, and the flow from RTL to GDS with its ECO stage. The framing faults of the last review
are mended in the RTL: a full holder now records every link's arrival in half words, and the voter leaves out the
smaller of the sides LINK_FIFO_DEPTH - 1 words or more from the other end (half a word nearer only where none is
that far, and not in the first such wait), so links within the skew are no longer left out when the others are
spread or a synchronizer is slow (F10, F11, and F13 and F14 from the alignment model). An aligned link keeps
its record when a tag bit of the next record is corrupt (F12). F10 to F13 have framing_tb cases that fail on the
RTL before the mend, and every alignment model of the default list passes, the beyond-the-skew models included
(Q8 and Q10 closed). The ECO stage now keeps hold at
0.03 ns through its rounds, puts a delay cell in front of any endpoint still under that, keeps its core_clk tree
edits below 3.40 ns at ss, and no longer takes probec_p_8, which stopped run 21's first ECO round in the router.
The scripts and patches of release 1.3's ECO lie in eco/release13, outside the build and CI.

Open:
- No layout of the RTL at the head is signed off, and none is finished. Run 22 lays out `5994b95`
  (runs/22_head_layout.rst): its tree step ended at -0.139 ns and global routing at -0.033 ns of setup at ss, with
  no overflow; the second ECO round's reroute read +0.085 ns of setup and +0.039 ns of hold on the ECO's own
  extraction, with one pin over its slew limit at ss (u_history/u_bank4/u_macro/addr0[4], 1.04 ns against 1.0 ns,
  on a net loaded by the router's antenna diodes). The third round was routing again at the time of writing, so run 22
  has no final database, views, own-script figures or sign-off. The next step is `make eco` from the synthesis of
  the head (each reading of the early-branch step is now three to five times faster, 0400b5e), `make handoff`,
  the views and a whole sign-off.
- The core_clk tree at ss read 2.770 to 3.544 ns after run 22's first ECO round and 3.009 to 3.500 ns on the
  early-branch step's own estimate. The latest sinks are the 240 below the clock gate
  u_clusters/u_delay/u_gate_output, at the east edge 1,420 um from its trunk driver, and no ECO step shortens that
  branch. Runs 19 and 20 missed the 3.5 ns insertion at ss (3.503 and 3.594 ns), while release 1.2 met it (3.486 ns).
- F14 is mended by a rule that the models check with three links at DEPTH 4 and 5; no framing_tb case reaches it,
  since the unit bench's synchronizers take a fixed 2 cycles.
- A scratch sweep of 1,280 spread cases at depth 12 left the latest of nine links out in place of the link ahead of
  them in 12 cases, where both sides hold one link and the two remaining spreads differ by half a word or less
  (design review, open points).
- Mutants 24 and 96 of the head's draw survive the top-level bench and are caught only by the framing unit bench;
  104 and 105 survive as before (design review, Mutant survivors).
- The placed WNS of the trial netlist stands in signoff/pending: -2.88 ns in run 22 on the voter's state, where
  the flow's repair after the tree leaves -0.139 ns. The clock, budget and power tables of
  doc/integration.rst are still run 15's.

## Building

Every result is rebuilt from committed files into build/, which is not part of the repository. build/ may be a
symbolic link to an empty folder on a larger disk, and a clean rebuild starts from such a folder. `make views`
builds the flow, the ECO stage and the hand-off views, and `make signoff` then judges them.

| Command | What it does |
|---|---|
| `make ci` | the test command that .ci/run calls: sign-off's lock, design, bench, coverage and mutant checks, the four-state reset simulation, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check, scan shift on the placed netlist, and the bad-input cases of the hold-buffer and Liberty view checks |
| `make place` | synthesis, floorplan, scan insertion and placement, a database per stage under build/flow |
| `make cts`, `make route`, `make final` | clock tree, routing, GDS |
| `make eco` | three repair rounds on the routed database (flow variant eco) and a last step that swaps probe cells and puts delay cells in front of endpoints under 0.03 ns of hold, which give the final database |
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
