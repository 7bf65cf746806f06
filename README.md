# octant_concentrator

The octant concentrator gathers the ten link records of one detector octant of a collider experiment's level-1
track trigger for every bunch crossing. It sums their occupancy and track-count fields (L1, 64 bits per crossing),
sorts their tracks by pT and their clusters by phi (L2), keeps the raw stream of the last 64 crossings, and copies
an earlier crossing into a readout buffer on every accept. It is one flat sky130hd block with seven SRAM macros,
clocked at 82.4 MHz (core_clk), with ten forwarded 41.2 MHz link clocks, a 62.5 MHz readout clock and a 20 MHz scan
clock. The specification is doc/spec.rst, and doc/integration.rst and doc/views.rst describe the hand-off.

![routed layout of run 23, with a legend of units and colours](runs/layout.png)

## Targets

The RTL at the head (commit `5994b95` and later) carries every framing repair: the voter's leave-out by arrival and
the held-tag mend (runs/21_leave_out_by_arrival.rst). Run 23 lays it out with the flow of `d759320` from an empty
build folder (runs/23_slew_repair.rst): run 22's flow with an ECO step that puts a buffer halfway along each routed
net with a pin over 0.9 ns of slew at ss, which mended the SRAM address pin that failed run 22's electrical check.
`signoff run signoff/octant_concentrator.toml --record` on run 23's database ended in SIGNOFF PASS, and
runs/signoff.csv holds its rows. views/ and doc/hold_buffers.rst are its views, built by `make handoff` from its
final database. Two of the project's own targets are missed on it: core_clk insertion at ss (3.521 ns against 3.5
ns) and utilization (48.61% against 46% within 2 points), so `make signoff` ends in failure on `make clock-trees`
and `make check-floorplan` after its sign-off run passes. Release 1.2 is commit `b4a1e32`, run 17, signed off by
`signoff run --record` and `--release` (SIGNOFF PASS); it lays out older RTL without the framing repairs. No
`--release` run has been made on run 23, since the placed WNS item stays in signoff/pending. Earlier releases are
in doc/release_notes.rst and every run in runs/README.rst. The RTL rows come from build/signoff/bench_main,
`make link-test`, `make model` and `make reset-x` on `5994b95`; the run 23 column from its sign-off run and the
project's own scripts on its final database, at commit `e41cf81`.

| Target | Limit | RTL of `5994b95` | run 23 (RTL of `5994b95`, flow of `d759320`, SIGNOFF PASS) | release 1.2 (run 17) | Measured by |
|---|---|---|---|---|---|
| Bench, coverage, mutants | 9 runs pass, 90% lines and branches; 85% of 30, 70% of 20 | 26 of 26 items, 96.9% lines, 97.2% branches, 28 of 30 and 17 of 20 | the RTL column's figures, from run 23's sign-off run | 24 of 24, 98.0%, 98.3%, 29 of 30, 18 of 20 | signoff |
| Framing unit bench | every case | 12 of 12 runs pass |  | | `make link-test` |
| Protocol models | every model of the default list | 9 of 9 pass |  | | `make model` |
| Setup, mode func, every corner | slack >= 0 | | +0.101 ns at ss (u_tracks/pair_partial[53]) | +0.032 ns at ss | signoff |
| Hold, modes func and shift, every corner | slack >= 0 | | +0.050 ns at ff (u_link1/record_stage[84]) | +0.041 ns at ff | signoff |
| Setup, mode shift | slack >= 0 | | +6.563 ns at ss (recovery +5.718 ns) | +7.107 ns at ss | signoff |
| core_clk skew / insertion | 0.6 / 3.5 ns | | **insertion missed**: 0.522 / 3.521 ns at ss (u_clusters/u_delay/l2_cluster[176]); tt 0.309 / 1.993, ff 0.205 / 1.326 | 0.572 / 3.486 ns at ss | `make clock-trees` |
| rx_clk skew / insertion | 0.5 / 3.0 ns | | at most 0.117 / 2.111 ns at ss | at most 0.105 / 2.089 ns at ss | `make clock-trees` |
| Clock-pin slew at tt | 150 ps | | 136.2 ps at worst | 147.8 ps | signoff |
| Port skew, slew, capacitance, fanout, port buffers, parasitics | sign-off, Liberty and SDC limits | | pass; slew at ss 0.852 ns at worst (u_history/u_bank4/u_macro/addr0[5]), core_clk port skew 0.336 ns at ss | passes | signoff |
| Antenna, DRC, LVS, routing, equivalence, crossings | clean | | clean | clean | signoff |
| Die area | 6,119,000 to 6,132,000 um2 | the same floorplan | the same floorplan | the same | signoff goals |
| Static IR drop, power | 2% per rail | | 0.470% at 167.3 mW | 0.469% at 164.2 mW | signoff |
| Placed WNS, ss, ideal clocks | -0.6 ns | **open: -2.88 ns** (the placement of runs 22 and 23, u_voter/state[0]) | the RTL column's | **open** | flow/scripts/placed_timing.tcl |
| Utilization outside the keep-out | 46% within 2 points | | **48.61% routed, missed** | 47.89% routed | `make check-floorplan` |
| Hold-buffer area | under 8% of cell area | | 1.88% (1,798 buffers, 17,181.5 um2) | 1.87% | doc/hold_buffers.rst |
| Scan shift | every chain | | 16 of 16 chains, 13,340 flops, routed netlist | 16 of 16 | `make scan-shift` |
| No control output unknown after reset | l1_valid, l2_valid, ro_valid | 3 of 3 known | the RTL column's | 3 of 3 | `make reset-x` |
| Hand-off views | fast below slow, rebuilt views equal | | fast below typical below slow at 7,356 points on 1,222 tables; rebuilt views equal (signoff rebuilt, 7 of 7) | pass | `make views`, signoff |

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
The ECO stage's last round and last step also buffer, halfway along the net, every routed signal pin over 0.9 ns of
slew at ss (flow/scripts/eco_slew.tcl). Run 23, the layout of the RTL at the head, is signed off (SIGNOFF PASS).
The scripts and patches of release 1.3's ECO lie in eco/release13, outside the build and CI.

Open:
- core_clk insertion at ss is 3.521 ns on run 23's final database (`make clock-trees` on the hand-off's SPEF
  files), 21 ps over the 3.5 ns target; run 22 read 3.491 ns. The latest sink, u_clusters/u_delay/l2_cluster[176],
  hangs below a clock gate 1,420 um east of its trunk driver, and each ECO round routes the clock nets again: run
  23's third round, which differs from run 22's by one slew buffer, left it at 3.520 ns, 29 ps later than run 22's.
  The ECO's early-branch step only slows early branches, so the fix lies in the late branch itself (a stronger or
  nearer driver for that gate), which has not been made. `make signoff` ends in failure on `make clock-trees` for
  this.
- Utilization outside the keep-out is 48.61% on runs 22 and 23, over the 46% target's 2-point band (run 20 read
  47.98%). Run 23 has 13,340 scan flops against run 20's 13,053, and nothing has been done about it yet. `make
  signoff` ends in failure on `make check-floorplan` for this.
- No `signoff run --release` has been made on run 23, since the placed WNS item below stays in signoff/pending;
  the last release is 1.2.
- F14 is mended by a rule that the models check with three links at DEPTH 4 and 5; no framing_tb case reaches it,
  since the unit bench's synchronizers take a fixed 2 cycles.
- A scratch sweep of 1,280 spread cases at depth 12 left the latest of nine links out in place of the link ahead of
  them in 12 cases, where both sides hold one link and the two remaining spreads differ by half a word or less
  (design review, open points).
- Mutants 24 and 96 of the head's draw survive the top-level bench and are caught only by the framing unit bench;
  104 and 105 survive as before (design review, Mutant survivors).
- The placed WNS of the trial netlist stands in signoff/pending: -2.88 ns in runs 22 and 23 on the voter's state,
  where the flow's repair after the tree leaves -0.139 ns.
- The clock, budget and power tables of doc/integration.rst are still run 15's.

## Building

Every result is rebuilt from committed files into build/, which is not part of the repository. build/ may be a
symbolic link to an empty folder on a larger disk, and a clean rebuild starts from such a folder. `make views`
builds the flow, the ECO stage and the hand-off views, and `make signoff` then judges them.

| Command | What it does |
|---|---|
| `make ci` | the test command that .ci/run calls: sign-off's lock, design, bench, coverage and mutant checks, the four-state reset simulation, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check, scan shift on the placed netlist, and the bad-input cases of the hold-buffer and Liberty view checks |
| `make place` | synthesis, floorplan, scan insertion and placement, a database per stage under build/flow |
| `make cts`, `make route`, `make final` | clock tree, routing, GDS |
| `make eco` | three repair rounds on the routed database (flow variant eco) and a last step that swaps probe cells and puts delay cells in front of endpoints under 0.03 ns of hold, which give the final database; the last round and the last step buffer routed pins over 0.9 ns of slew at ss |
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
