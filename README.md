# octant_concentrator

The octant concentrator gathers the ten link records of one detector octant of a collider experiment's level-1
track trigger for every bunch crossing. It sums their occupancy and track-count fields (L1, 64 bits per crossing),
sorts their tracks by pT and their clusters by phi (L2), keeps the raw stream of the last 64 crossings, and copies
an earlier crossing into a readout buffer on every accept. It is one flat sky130hd block with seven SRAM macros,
clocked at 82.4 MHz (core_clk), with ten forwarded 41.2 MHz link clocks, a 62.5 MHz readout clock and a 20 MHz scan
clock. The specification is doc/spec.rst, and doc/integration.rst and doc/views.rst describe the hand-off.

![routed layout of run 24, with a legend of units and colours](runs/layout.png)

## Targets

The RTL at the head (commit `e3dd604` and later) carries every framing repair and mends two faults of `55e3868`
(F15 and F16 of doc/design_review.rst). A link that takes no part in a start, other than as one side of a wait, may
request a restart again, and a link that does not know its record, or has lost the target's marker, is on neither
side of a full-holder leave-out, so a link within the legal skew that has spent its restart is framed again. A link
dropped before phase 7 no longer contributes to the sums and lists. The same RTL shortens the voter's and the
history's placed paths. **The RTL at the head is not laid out to sign-off.** Run 25 lays it out with the flow of
`ac516ec` from an empty build folder (runs/25_restart_rearm.rst) and was stopped in its first ECO round, routed with no violations and +0.009 ns of setup at global route, so that the mutant check could run on the new bench before the landing. The last layout that
finished is run 24, of the RTL of `55e3868`, which has neither mend. Run 24 is signed off (SIGNOFF PASS with
`--record`, rows in runs/signoff.csv), views/ and doc/hold_buffers.rst are its views, and the project's own scripts
meet every target on it (runs/24_three_targets.rst). `make signoff`, one command from an empty build folder, has not
been seen to exit 0. The placed WNS stays open at -1.75 ns on run 25's placement (signoff/pending). Release 1.2 is
commit `b4a1e32`, run 17, signed off by `signoff run --record` and `--release` (SIGNOFF PASS); it lays out older RTL
without the framing repairs. No `--release` run has been made since, as the placed WNS item stays in signoff/pending.
Earlier releases are in doc/release_notes.rst and every run in runs/README.rst. The RTL column comes from `signoff
run --only design,bench` and `--only lock,coverage,mutants`, `make link-test` and `make reset-x` on the RTL of
`e3dd604` (the tests of `dc9bd38`), and `make model` on `5994b95`, whose models do not read the RTL; the run 24
column from its sign-off run and the project's own scripts on its final database, the layout of `2748b1c`.

| Target | Limit | RTL of `e3dd604` | run 24 (RTL of `55e3868`, flow of `ac516ec`, SIGNOFF PASS) | release 1.2 (run 17) | Measured by |
|---|---|---|---|---|---|
| Bench, coverage, mutants | 9 runs pass, 90% lines and branches; 85% of 30, 70% of 20 | 26 of 26 items, 97.70% lines, 97.10% branches (bench of `dc9bd38`), 26 of 30 and 16 of 20 mutants with the bench of `d7f3438` (25 of 30 before its link-2 run) | 26 of 26 items, 96.98% lines, 97.23% branches, 27 of 30 and 17 of 20 (its sign-off run) | 24 of 24, 98.0%, 98.3%, 29 of 30, 18 of 20 | signoff |
| Framing unit bench | every case | 12 of 12 runs pass, with the cases of F15 and F16 |  | | `make link-test` |
| Protocol models | every model of the default list | 9 of 9 pass (on `5994b95`; the models lack the rules of F15 and F16) |  | | `make model` |
| Setup, mode func, every corner | slack >= 0 | | +0.139 ns at ss (u_tracks/pair_partial[93]) | +0.032 ns at ss | signoff |
| Hold, modes func and shift, every corner | slack >= 0 | | +0.062 ns at ff (u_link3/record_stage[84], a scan input) | +0.041 ns at ff | signoff |
| Setup, mode shift | slack >= 0 | | +4.942 ns at ss, the recovery check (u_link9/record_contribute from core_rst_n); setup +6.073 ns | +7.107 ns at ss | signoff |
| core_clk skew / insertion | 0.6 / 3.5 ns | | 0.526 / 3.378 ns at ss (u_tracks/octet_partial[73]); tt 0.266 / 1.903, ff 0.180 / 1.272; the u_gate_output branch of run 23's miss at 3.111 ns at ss | 0.572 / 3.486 ns at ss | `make clock-trees` |
| rx_clk skew / insertion | 0.5 / 3.0 ns | | at most 0.108 / 2.128 ns at ss | at most 0.105 / 2.089 ns at ss | `make clock-trees` |
| Clock-pin slew at tt | 150 ps | | 128.7 ps at worst | 147.8 ps | signoff |
| Port skew, slew, capacitance, fanout, port buffers, parasitics | sign-off, Liberty and SDC limits | | pass; slew at ss 0.766 ns at worst (u_history/u_bank4/u_macro/addr0[6]), core_clk port skew 0.169 ns at ss | passes | signoff |
| Antenna, DRC, LVS, routing, equivalence, crossings | clean | | clean | clean | signoff |
| Die area | 6,119,000 to 6,132,000 um2 | the same floorplan | the same floorplan | the same | signoff goals |
| Static IR drop, power | 2% per rail | | 0.467% at 164.7 mW | 0.469% at 164.2 mW | signoff |
| Placed WNS, ss, ideal clocks | -0.6 ns | **open: -1.75 ns** (run 25's placement, u_tracks/pair_partial[50] behind the sorter's select buffering; voter paths -0.596 ns at worst) | **open: -1.68 ns** (u_voter/state[0]) | **open** | flow/scripts/placed_timing.tcl |
| Utilization outside the keep-out | 46% within 2 points | | 47.81% routed, 20 of 20 checks | 47.89% routed | `make check-floorplan` |
| Hold-buffer area | under 8% of cell area | | 1.96% (1,800 buffers, 17,017.6 um2) | 1.87% | doc/hold_buffers.rst |
| Scan shift | every chain | | 16 of 16 chains, 13,350 flops, routed netlist | 16 of 16 | `make scan-shift` |
| No control output unknown after reset | l1_valid, l2_valid, ro_valid | 3 of 3 known | 3 of 3 known | 3 of 3 | `make reset-x` |
| Hand-off views | fast below slow, rebuilt views equal | | fast below typical below slow at 7,350 points on 1,222 tables; rebuilt views equal (signoff rebuilt, 7 of 7) | pass | `make views`, signoff |

## What is closed and what is open

Closed: the specification, the RTL of every unit, the reference model, the unit tests and the testbench, the
constraints of both modes, and the flow from RTL to GDS with its ECO stage. The framing faults of the last review
are mended in the RTL: a full holder now records every link's arrival in half words, and the voter leaves out the
smaller of the sides LINK_FIFO_DEPTH - 1 words or more from the other end (half a word nearer only where none is
that far, and not in the first such wait), so links within the skew are no longer left out when the others are
spread or a synchronizer is slow (F10, F11, and F13 and F14 from the alignment model). An aligned link keeps
its record when a tag bit of the next record is corrupt (F12). F10 to F13 have framing_tb cases that fail on the
RTL before the mend, and every alignment model of the default list passes, the beyond-the-skew models included
(Q8 and Q10 closed). A link that misses a start can request a restart again, a link that does not know its record
has no arrival, and a dropped link's record no longer contributes (F15 and F16, with framing_tb cases that fail on
`55e3868`). The ECO stage keeps hold at 0.03 ns through its rounds, puts a delay cell in front of any
endpoint still under that, keeps its core_clk tree edits below 3.40 ns at ss, and no longer takes probec_p_8. Its
last round and last step buffer, halfway along the net, every routed signal pin over 0.9 ns of slew at ss
(flow/scripts/eco_slew.tcl). Its first round gives lightly loaded cells with slack to spare a smaller master
(flow/scripts/eco_downsize.tcl), and its second round splits tree buffers above core_clk sinks later than 3.40 ns
(flow/scripts/eco_early_branches.tcl); its last step splits clock leaves over 110 fF and resizes cells on paths under
0.2 ns of setup before it routes the block once more (flow/scripts/eco_masters.tcl). Run 24, the layout of
`55e3868`, is signed off (SIGNOFF PASS) and meets every target of the project's own scripts. The scripts and
patches of release 1.3's ECO lie in eco/release13, outside the build and CI.

Open:
- The RTL at the head (`e3dd604`) is not laid out to sign-off. Run 25 was routed (no violations) and stopped in its first ECO round, so it has no final database, views or sign-off. Run 24, the last
  finished layout, is of `55e3868`, which has the faults F15 and F16. `make signoff` from an empty build folder has
  not been seen to exit 0.
- The placed WNS of the trial netlist stands in signoff/pending at -1.75 ns on run 25's placement, against -0.6
  ns (run 08 read -0.96 ns, run 24 -1.68 ns). The worst path runs from u_link0/record_contribute through its
  fanout into the track sorter (four buffers, 1.67 ns) and two compare-exchange stages, the second with a chain of
  five buf_6 that repair_design put on its select (1.9 ns). The sorter RTL is unchanged, and its worst path read
  -0.603 ns on an earlier placement of nearly the same netlist. Run 24's voter and history paths are all above -0.6
  ns now (u_voter/holders_majority -0.596 ns at worst). After the tree the flow's repair leaves +0.004 ns, and after
  global routing +0.009 ns.
- The Murphi models do not have the rules of F15 and F16 (the rearm at a start made without a link, and no arrival
  for a link that does not know its record), and `make model` was not run on them.
- The reset_learning case reaches a learning tracker only with a lost marker at the start of the first target
  wait, since clean core resets never ended a wait at a full holder in about 4,800 trials per depth, and no
  framing_tb case checks that a full-holder leave-out took place.
- No `signoff run --release` has been made since release 1.2, since the placed WNS item stays in signoff/pending.
- F14 is mended by a rule that the models check with three links at DEPTH 4 and 5; no framing_tb case reaches it,
  since the unit bench's synchronizers take a fixed 2 cycles.
- A scratch sweep of 1,280 spread cases at depth 12 left the latest of nine links out in place of the link ahead of
  them in 12 cases, where both sides hold one link and the two remaining spreads differ by half a word or less
  (design review, open points).
- On the draw of `e3dd604` mutants 24, 27 and 29 (a link's target prediction and the voter's nearer sides) and 22
  (the rx_clk[3] clock mux) survive the top-level bench, and 96, 101, 105 and 106 of the control set. The design
  review's Mutant survivors section answers the survivors of run 11's draw, not these.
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
| `make signoff` | the views, a whole `signoff run` of signoff/octant_concentrator.toml, and the project's own scripts on the final database; `SIGNOFF_ARGS=--record` also writes runs/signoff.csv |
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
