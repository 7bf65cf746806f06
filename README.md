# octant_concentrator

The octant concentrator gathers the ten link records of one detector octant of a collider experiment's level-1
track trigger for every bunch crossing. It sums their occupancy and track-count fields (L1, 64 bits per crossing),
sorts their tracks by pT and their clusters by phi (L2), keeps the raw stream of the last 64 crossings, and copies
an earlier crossing into a readout buffer on every accept. It is one flat sky130hd block with seven SRAM macros,
clocked at 82.4 MHz (core_clk), with ten forwarded 41.2 MHz link clocks, a 62.5 MHz readout clock and a 20 MHz scan
clock.

![routed layout of runs 12 and 13, with a legend of units and colours](runs/layout.png)

**Main passes the sign-off command on run 14, but the block is not signed off**, because two of the project's
own scripts still fail on it (core_clk skew at ss, 0.642 ns against 0.6, and routed utilization; see below). The
RTL is frozen at commit `3bfc859` (doc/spec.rst, RTL freeze). Run 14 is the database that `make eco` builds at
commit `aaaf341` from an empty build folder: the base flow as in run 13, and the ECO stage with the core_clk
late-branch step of `a1473a3` (runs/14_late_branches.rst). A whole `signoff run` in both modes at every corner
judged that clean rebuild at `aaaf341` (build/signoff/run15 with `--record`, runs/signoff.csv):

    SIGNOFF PASS octant_concentrator: 30 passed; not applicable: frozen, levels, faults, record

The block counts as signed off only when such a run passes and the project's own scripts pass too. Three targets
that the sign-off command does not measure are missed and stand in signoff/pending with their figures, each after
at least three attempts: core_clk skew at ss, routed utilization, and the placed WNS of the trial netlist
(below). No `--release` run was made on run 14.

Release 1.0 (tag `release-1.0`) is run 13, which passed the sign-off command with `--record` and `--release` at
`1a3890e` and was rebuilt from a clean checkout with the same figures (runs/13_release.rst); doc/release_notes.rst
gives what it contains and its known limits. Earlier runs:

- run 09 (flow of commit `aaabd20`): 25 checks pass; antenna, electrical, slack and clocks missed
  (runs/09_frozen_rtl.rst);
- run 10 (flow of commit `f371394`, port-buffer names mended on the routed database): every slack item passes;
  slew at ss on 17 scan_out pins and clock-pin slew at tt missed (runs/10_closure_classes.rst);
- run 11 (flow of commit `fef76a2`): 26 checks pass; one antenna net, one setup endpoint at ss (-0.023 ns) and
  clock-pin slew at tt (156.2 ps on 17 pins) missed (runs/11_clock_leaves.rst);
- run 12 (`make final` and `make eco` at `a5d01f2` from an empty build folder): 28 checks pass; routing and DRC
  failed on 1,204 met3 minimum-area faults and one met1 spacing fault, because the ECO stage wrote its
  database after an extraction that drops the router's patches (runs/12_clean_build_eco.rst);
- run 13 (release 1.0): SIGNOFF PASS, core_clk 3.735 / 0.770 ns at ss (runs/13_release.rst).

The table gives run 14's figures (clean rebuild at commit `aaaf341`) where the run column says run 14, and run 13's (commit `1a3890e`) where it says run 13.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, every corner, mode func | slack >= 0 | +0.109 ns (run 13: +0.123 ns at ss, u_voter/link_masked[5] to state[3]); met at tt and ff; run 11: -0.023 ns | run 14, signoff | met |
| Hold, every corner, mode func | slack >= 0 | met at ss, tt and ff (+0.039 ns; run 13: +0.028 ns at ff) | run 14, signoff | met |
| Setup and hold, mode shift, ports included | slack >= 0 | met at ss, tt and ff (+0.045 ns hold at ff; run 09: -0.688 ns at scan_out) | run 13, signoff | met |
| core_clk skew / insertion | 0.6 / 3.5 ns | 0.642 / 3.471 ns at ss (run 13: 0.770 / 3.735); 0.384 / 1.973 at tt, 0.247 / 1.317 at ff | run 14, `scripts/clock_trees.tcl` | insertion met; skew open at ss |
| rx_clk skew / insertion | 0.5 / 3.0 ns | at most 0.107 / 2.095 ns at ss | run 14, `scripts/clock_trees.tcl` | met |
| Clock-pin slew at typical | 150 ps | 140.3 ps at worst, no pin over (run 11: 156.2 ps on 17 pins) | run 13, signoff | met |
| Port-register skew, core_clk and scan_clk | 0.5 / 1.5 ns | 0.224 / 0.545 ns at ss (run 09: scan_clk 1.953 ns) | run 13, signoff | met |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass at every corner in both modes | run 13, signoff | met |
| Parasitics | every loaded net extracted | every net extracted | run 13, signoff | met |
| Antenna, DRC, LVS, routing, equivalence | clean | all pass; 0 routing violations and no DRC marker (run 12: 1,204 met3 minimum-area faults and one met1 spacing fault, patches lost to the ECO stage's extraction before its write); DRC without density, SRAMs as black boxes | run 13, signoff | met |
| Die area | 6,119,000 to 6,132,000 um2 | 6,125,192 um2 (2,928.36 by 2,091.68 um) | run 13, signoff goals | met |
| Placed cells | about 55,000 (first estimate 35,000) | 55,266 placed (833,842 um2), taps apart | run 08 (placement unchanged since) | met |
| Placed WNS, ss, ideal clocks | -0.6 ns | -0.96 ns (voter state, first track bank); met after the tree | run 08 | open |
| Utilization outside the keep-out | 46% | 46.1% placed (run 04), 48.67% routed (run 11: 48.62%) | run 14, `make check-floorplan` | met placed, over routed |
| Hold-buffer area | under 8% of cell area | 1.77% (16,286.9 um2 of 920,507; run 13: 1.76%) | run 14, doc/hold_buffers.rst | met |
| Sustained crossing rate | 8.0 core cycles | 8.00 | bench +test=workload | met |
| L1 latency, every run | 16 cycles | 12 | every bench run | met |
| Bench, coverage | 9 runs pass, 90% lines and branches | 24 of 24 items, 98.0% lines, 98.3% branches | run 13, signoff | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 18 of 20 (90%) in control; survivors 22, 103 and 108 (doc/design_review.rst) | run 13, signoff, and `make ci` on `a5d01f2` | met |
| Scan shift, every chain | 16 chains | 16 of 16 pass on the routed netlist (12,971 flops) | runs 10 to 14, `make scan-shift` | met |
| No control output unknown after reset (four-state) | l1_valid, l2_valid, ro_valid | 3 of 3 known | run 13, `make reset-x` | met |
| Static IR drop, power | 2% per rail | VDD 0.471% (8.48 mV), VSS 0.447% (run 13); 165.8 mW on the workload (run 14; run 13 165.7) | runs 13 and 14, signoff | met |
| Hand-off views | fast clock-to-output below slow | passes at 7,354 points on 1,222 tables; rebuilt views equal the committed ones (run 14's views, written again byte for byte by a clean `make views` at `aaaf341`) | runs 13 and 14, `make handoff`, signoff rebuilt | met |

## What is closed and what is open

Closed: the specification (doc/), the full-size RTL of every unit, frozen at `3bfc859`, the reference model and
its vectors, the protocol models (`make model`), the unit tests, all nine testbench runs with 98% coverage, the
constraints of both modes, the flow from RTL to GDS with the hand-planned core_clk trunk, a balanced scan_clk tree,
the read registers at their SRAMs, the clock-leaf fixes, and the ECO stage (`make eco`) that resizes, splits the
clock leaves, mends the late core_clk branches (run 14) and routes the block again on the kept guides. The sign-off command passes every check in both
modes at every corner on run 13, with the release bars (release 1.0, doc/release_notes.rst), and on run 14
without them. The hand-off views and the hold-buffer report on main are those of run 14 (`make views`, views/,
doc/views.rst, doc/hold_buffers.rst); the integration notes (doc/integration.rst) still give run 13's figures where they were read on it and name run 10
where the floorplan's figures were measured.

Open, each in signoff/pending with its figure, all three among the project's own targets: core_clk skew at ss
(0.642 ns in run 14 against 0.6, with insertion 3.471 ns now met against 3.5; missed by five attempts at the tree:
stock tree, trunk, taps at their registers' centroid with equal stage counts, split leaves with a gate root, and
late branches mended on the routed database; met at tt and ff); routed utilization (48.67% against 46% within 2 points, with the outline fixed by the die-area goal); the
placed WNS of the trial netlist (-0.96 ns against -0.6, run 08; closed by the flow after the tree). One mutant
of 30 and two of 20 control mutants survive the bench; doc/design_review.rst, Mutant survivors, gives the
reasons. A fresh clone with an empty build folder rebuilt run 13's databases and text views byte for byte,
and `make signoff` there passed sign-off with the same figures; it exits with an error only for the two own
misses above (runs/13_release.rst, Clean rebuild). A new machine with an empty build folder built run 14 at
`aaaf341` with the same ECO figures and the committed text views byte for byte (runs/14_late_branches.rst).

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
| `make ci` | the test command (in a fresh clone with an empty HOME, on eight pinned cores: 70 minutes on commit `a5d01f2` beside a flow run, and 96 minutes on commit `591efe3` (the first with the release documents) at low priority beside the clean rebuild's ECO stage and sign-off run, over the bound of about 90 only under that load; both passed): `signoff run ... --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check, and the bad-input cases of the hold-buffer and Liberty view checks |
| `make place` | synthesis, floorplan, scan insertion and placement, a database per stage under build/flow |
| `make cts`, `make route`, `make final` | clock tree, routing, GDS |
| `make eco` | up to two repair rounds on the routed database, both resizing only for setup on extracted wiring: the first also splits clock leaves over 110 fF, the second keeps the first's database when it already meets setup, hold, slew, load and the antenna rule; a round that changes cells legalizes them alone and routes the block again on the kept guides, as flow variant eco, whose results are the final ones that sign-off, the views and the own scripts read |
| `make signoff` | the whole flow with the ECO stage, the hand-off views, a full `signoff run`, and the own scripts (scan shift, four-state reset, clock trees, hold buffers, floorplan) |
| `signoff run signoff/octant_concentrator.toml --release` | the sign-off with the release bars, under which no item of the command may be open (a run of its own: `--record` is refused beside it) |
| `make views` | hand-off views: GDS, netlist, LEF, Liberty and SPEF for each corner (each Liberty in a session of its own), both modes' standalone SDC, the hold-buffer report and a checksum manifest (`make handoff` on existing results) |
| `make model` | the Murphi models of the framing, link reset and readout flush protocols (outside CI) |
| `make link-test`, `make datapath-test`, `make readout-test`, `make model-test` | unit tests |

build/ is not part of the repository; every result is rebuilt from committed files.
