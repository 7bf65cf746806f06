# octant_concentrator

The octant concentrator gathers the ten link records of one detector octant of a collider experiment's level-1
track trigger for every bunch crossing. It sums their occupancy and track-count fields (L1, 64 bits per crossing),
sorts their tracks by pT and their clusters by phi (L2), keeps the raw stream of the last 64 crossings, and copies
an earlier crossing into a readout buffer on every accept. It is one flat sky130hd block with seven SRAM macros,
clocked at 82.4 MHz (core_clk), with ten forwarded 41.2 MHz link clocks, a 62.5 MHz readout clock and a 20 MHz scan
clock.

![routed layout of run 17, with a legend of units and colours](runs/layout.png)

**Main is run 17: on a database built by `make` from a clean checkout of commit `6762885`, a whole `signoff run
--record` in both modes at every corner ended in SIGNOFF PASS, and the project's own scripts that judge the final
database (scan shift, four-state reset, clock trees, hold buffers, floorplan and utilization) all pass on it.**
One target of the project's own, the placed WNS of the trial netlist, stays open (below). The RTL is frozen at commit `3bfc859` (doc/spec.rst, RTL
freeze). Run 17 is run 15's flow with one more step in the ECO stage's first round, which gives logic gates with
over 1 ns of setup slack and under 35 fF of extracted load the smallest master of their family
(flow/scripts/eco_downsize.tcl, runs/17_area_recovery.rst): 13,113 gates, 49,276 um2 less before repair, so
routed utilization outside the keep-out is 47.89% against 46% within 2 points (run 15: 48.67%). The run at
`69470c0` (the views and hold-buffer report of that database; no flow input changed) printed
(build/signoff/run17, runs/signoff.csv recorded from it at `851a2a4`):

    SIGNOFF PASS octant_concentrator: 30 passed; not applicable: frozen, levels, faults, record

On the same database and that run's parasitics: `scripts/clock_trees.tcl` CLOCK TREES PASS (core_clk 2.914 to
3.486 ns at ss, skew 0.572), the hold-buffer report HOLD BUFFERS PASS (1.87%), `make check-floorplan` 20 of 20,
`make scan-shift` 16 of 16 chains and `make reset-x` 3 of 3 outputs. The placed WNS of the trial netlist (-0.96 ns
against -0.6, run 08, closed by the flow after the tree) stays open in signoff/pending; it is a figure of the
trial netlist at placement and not of the signed-off database.

Release 1.2 (tag `release-1.2`) is run 17, which also passed `signoff run --release` at `851a2a4`
(doc/release_notes.rst). Release 1.1 (tag `release-1.1`) is run 15, which passed the sign-off command with `--record` and `--release`
but missed routed utilization (48.67%). Run 16 rebuilt run 15 from a clean checkout of `22b7fcb` and wrote the
same views byte for byte (runs/16_clean_rebuild.rst).

Release 1.0 (tag `release-1.0`) is run 13, which passed the sign-off command with `--record` and `--release` at
`1a3890e` and was rebuilt from a clean checkout with the same figures (runs/13_release.rst). Earlier runs:

- run 09 (flow of commit `aaabd20`): 25 checks pass; antenna, electrical, slack and clocks missed
  (runs/09_frozen_rtl.rst);
- run 10 (flow of commit `f371394`, port-buffer names mended on the routed database): every slack item passes;
  slew at ss on 17 scan_out pins and clock-pin slew at tt missed (runs/10_closure_classes.rst);
- run 11 (flow of commit `fef76a2`): 26 checks pass; one antenna net, one setup endpoint at ss (-0.023 ns) and
  clock-pin slew at tt (156.2 ps on 17 pins) missed (runs/11_clock_leaves.rst);
- run 12 (`make final` and `make eco` at `a5d01f2` from an empty build folder): 28 checks pass; routing and DRC
  failed on 1,204 met3 minimum-area faults and one met1 spacing fault, because the ECO stage wrote its
  database after an extraction that drops the router's patches (runs/12_clean_build_eco.rst);
- run 13 (release 1.0): SIGNOFF PASS, core_clk 3.735 / 0.770 ns at ss (runs/13_release.rst);
- run 14 (ECO late-branch step, clean rebuild at `aaaf341`): SIGNOFF PASS, core_clk 3.471 / 0.642 ns at ss
  (runs/14_late_branches.rst);
- run 15 (release 1.1, ECO early-branch step): SIGNOFF PASS, every clock tree met, routed utilization 48.67%
  (runs/15_early_branches.rst).

The table gives run 17's figures (database built from a clean checkout of `6762885`, sign-off at `69470c0`)
where the run column says run 17, and earlier runs' where it names them.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, every corner, mode func | slack >= 0 | +0.032 ns at ss (u_link7/timeout_count[5] to u_voter/state[3]); met at tt and ff (run 15: +0.129; run 11: -0.023 ns) | run 17, signoff | met |
| Hold, every corner, mode func | slack >= 0 | met at ss, tt and ff (+0.041 ns at ff; run 15: +0.053) | run 17, signoff | met |
| Setup and hold, mode shift, ports included | slack >= 0 | met at ss, tt and ff (setup +7.107 ns at ss, hold +0.041 ns at ff, scan_out hold +0.352 ns at ff; run 09: -0.688 ns at scan_out) | run 17, signoff | met |
| core_clk skew / insertion | 0.6 / 3.5 ns | 0.572 / 3.486 ns at ss (run 15: 0.515 / 3.437; run 13: 0.770 / 3.735); 0.349 / 1.991 at tt, 0.230 / 1.326 at ff | run 17, `scripts/clock_trees.tcl` | met |
| rx_clk skew / insertion | 0.5 / 3.0 ns | at most 0.105 / 2.089 ns at ss | run 17, `scripts/clock_trees.tcl` | met |
| Clock-pin slew at typical | 150 ps | 147.8 ps at worst, no pin over (run 15: 142.4; run 11: 156.2 ps on 17 pins) | run 17, signoff | met |
| Port-register skew, core_clk and scan_clk | 0.5 / 1.5 ns | 0.192 / 0.429 ns at ss (run 09: scan_clk 1.953 ns) | run 17, signoff | met |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass at every corner in both modes | run 17, signoff | met |
| Parasitics | every loaded net extracted | every net extracted | run 17, signoff | met |
| Antenna, DRC, LVS, routing, equivalence | clean | all pass; 0 routing violations and no DRC marker (run 12: 1,204 met3 minimum-area faults and one met1 spacing fault, patches lost to the ECO stage's extraction before its write); DRC without density, SRAMs as black boxes | run 17, signoff | met |
| Die area | 6,119,000 to 6,132,000 um2 | 6,125,192 um2 (2,928.36 by 2,091.68 um) | run 17, signoff goals | met |
| Placed cells | about 55,000 (first estimate 35,000) | 55,266 placed (833,842 um2), taps apart | run 08 (placement unchanged since) | met |
| Placed WNS, ss, ideal clocks | -0.6 ns | -0.96 ns (voter state, first track bank); met after the tree | run 08 | open |
| Utilization outside the keep-out | 46% (within 2 points) | 46.1% placed (run 04), 47.89% routed (run 15: 48.67%) | run 17, `make check-floorplan` | met |
| Hold-buffer area | under 8% of cell area | 1.87% (16,296.9 um2 of 873,473) | run 17, doc/hold_buffers.rst | met |
| Sustained crossing rate | 8.0 core cycles | 8.00 | bench +test=workload | met |
| L1 latency, every run | 16 cycles | 12 | every bench run | met |
| Bench, coverage | 9 runs pass, 90% lines and branches | 24 of 24 items, 98.0% lines, 98.3% branches | run 17, signoff | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 18 of 20 (90%) in control; survivors 22, 103 and 108 (doc/design_review.rst) | run 17, signoff, and `make ci` on `a5d01f2` | met |
| Scan shift, every chain | 16 chains | 16 of 16 pass on the routed netlist (12,971 flops) | runs 10 to 17, `make scan-shift` | met |
| No control output unknown after reset (four-state) | l1_valid, l2_valid, ro_valid | 3 of 3 known | run 17, `make reset-x` | met |
| Static IR drop, power | 2% per rail | VDD 0.469% (8.45 mV), VSS 0.446%; 164.2 mW on the workload | run 17, signoff | met |
| Hand-off views | fast clock-to-output below slow | passes at 7,354 points on 1,222 tables; rebuilt views equal the committed ones (run 17's views from `make views`) | run 17, `make handoff`, signoff rebuilt | met |

## What is closed and what is open

Closed: the specification (doc/), the full-size RTL of every unit, frozen at `3bfc859`, the reference model and
its vectors, the protocol models (`make model`), the unit tests, all nine testbench runs with 98% coverage, the
constraints of both modes, the flow from RTL to GDS with the hand-planned core_clk trunk, a balanced scan_clk tree,
the read registers at their SRAMs, the clock-leaf fixes, and the ECO stage (`make eco`) that resizes, splits the
clock leaves, mends the late core_clk branches (run 14), slows the early ones (run 15), recovers area on lightly
loaded logic gates (run 17) and routes the block again on the kept guides. Run 17 is signed off: SIGNOFF PASS
from a whole `signoff run --record` on a database built from a clean checkout of `6762885`, with the clock-tree,
hold-buffer, floorplan (utilization 47.89%), scan-shift and four-state reset scripts passing on it. The hand-off
views and the hold-buffer report on main are run 17's (views/, doc/views.rst, doc/hold_buffers.rst); the tables
of doc/integration.rst are still run 15's and run 10's, as that chapter says.

Open, in signoff/pending with its figure: the placed WNS of the trial netlist (-0.96 ns against -0.6, run 08;
closed by the flow after the tree), a figure of the trial netlist at placement. One mutant of 30 and two of 20
control mutants survive the bench; doc/design_review.rst, Mutant survivors, gives the reasons. Run 17 meets
routed utilization by 0.11 points and core_clk insertion at ss by 0.014 ns, and its setup slack at ss is
+0.032 ns (runs/17_area_recovery.rst, What this costs). Release 1.2 (tag `release-1.2`) is run 17: a whole `signoff
run --release` on the same database at `851a2a4` (build/signoff/release17) ended in `SIGNOFF PASS
octant_concentrator: 31 passed; not applicable: frozen, levels, faults`, the record check among them
(doc/release_notes.rst).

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
| `make eco` | two repair rounds on the routed database, each a database of its own, both resizing only for setup on extracted wiring: the first also gives logic gates with over 1 ns of slack and under 35 fF of load the smallest master of their family (flow/scripts/eco_downsize.tcl), mends the late core_clk branches and splits clock leaves over 110 fF, the second slows the early core_clk branches by resizing (flow/scripts/eco_early_branches.tcl); each round legalizes new and resized cells alone and routes the block again on the kept guides, as flow variant eco, whose results are the final ones that sign-off, the views and the own scripts read |
| `make signoff` | the whole flow with the ECO stage, the hand-off views, a full `signoff run`, and the own scripts (scan shift, four-state reset, clock trees, hold buffers, floorplan) |
| `signoff run signoff/octant_concentrator.toml --release` | the sign-off with the release bars, under which no item of the command may be open (a run of its own: `--record` is refused beside it) |
| `make views` | hand-off views: GDS, netlist, LEF, Liberty and SPEF for each corner (each Liberty in a session of its own), both modes' standalone SDC, the hold-buffer report and a checksum manifest (`make handoff` on existing results) |
| `make model` | the Murphi models of the framing, link reset and readout flush protocols (outside CI) |
| `make link-test`, `make datapath-test`, `make readout-test`, `make model-test` | unit tests |

build/ is not part of the repository; every result is rebuilt from committed files.
