# octant_concentrator

The octant concentrator gathers the ten link records of one detector octant of a collider experiment's level-1
track trigger for every bunch crossing. It sums their occupancy and track-count fields (L1, 64 bits per crossing),
sorts their tracks by pT and their clusters by phi (L2), keeps the raw stream of the last 64 crossings, and copies
an earlier crossing into a readout buffer on every accept. It is one flat sky130hd block with seven SRAM macros,
clocked at 82.4 MHz (core_clk), with ten forwarded 41.2 MHz link clocks, a 62.5 MHz readout clock and a 20 MHz scan
clock.

![routed layout of run 11](runs/layout.png)

The block is **not signed off**. The RTL is frozen at commit `3bfc859` (doc/spec.rst, RTL freeze). Three routed
databases of the frozen RTL were judged by a whole `signoff run` in both modes at every corner:

- run 09 (flow of commit `aaabd20`): 25 checks pass; antenna, electrical, slack and clocks missed
  (runs/09_frozen_rtl.rst);
- run 10 (flow of commit `f371394`, the port-buffer names mended on the routed database by
  flow/scripts/eco_port_names.tcl of `1a7a4c3`): every slack item passes in both modes at every corner; slew at
  ss on 17 scan_out pins and clock-pin slew at tt (377.3 ps on 248 pins) missed (runs/10_closure_classes.rst);
- run 11 (flow of commit `fef76a2`, views of `4f364d2`, no mend): 26 checks pass, slew at ss among them;
  SIGNOFF FAIL on one antenna net (ratio 450 against 400), one setup endpoint at ss (-0.023 ns) and clock-pin
  slew at tt (156.2 ps on 17 pins) (runs/11_clock_leaves.rst).

The table gives run 11's figures unless the run column says otherwise, each from the database of the commits
named above.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, every corner, mode func | slack >= 0 | -0.023 ns at ss on 1 of 31,692 endpoints (history write decode through a chain of repeaters); met at tt and ff; run 10 met at every corner | run 11, signoff | open |
| Hold, every corner, mode func | slack >= 0 | met at ss, tt and ff (+0.051 ns) | run 11, signoff | met |
| Setup and hold, mode shift, ports included | slack >= 0 | met at ss, tt and ff (run 09: -0.688 ns at scan_out) | run 11, signoff | met |
| core_clk skew / insertion | 0.6 / 3.5 ns | 0.695 / 3.642 ns at ss (run 10: 0.986 / 3.627); 0.410 / 2.052 at tt, 0.277 / 1.381 at ff | run 11, `scripts/clock_trees.tcl` | open at ss |
| rx_clk skew / insertion | 0.5 / 3.0 ns | at most 0.114 / 2.090 ns at ss | run 11, `scripts/clock_trees.tcl` | met |
| Clock-pin slew at typical | 150 ps | 156.2 ps on 17 pins (run 10: 377.3 ps on 248) | run 11, signoff | open |
| Port-register skew, core_clk and scan_clk | 0.5 / 1.5 ns | within the limits (run 09: scan_clk 1.953 ns) | run 11, signoff | met |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass (run 10: 17 scan_out pins over 1 ns at ss) | run 11, signoff | met |
| Parasitics | every loaded net extracted | every net extracted | run 11, signoff | met |
| Antenna, DRC, LVS, routing, equivalence | clean | one antenna net (ratio 450.42 against 400, met2); drc (without density, SRAMs as black boxes), lvs, routing and equiv pass | run 11, signoff | open (antenna) |
| Die area | 6,119,000 to 6,132,000 um2 | 6,125,192 um2 (2,928.36 by 2,091.68 um) | run 09, signoff goals | met |
| Placed cells | about 55,000 (first estimate 35,000) | 55,266 placed (833,842 um2), taps apart | run 08 (placement unchanged since) | met |
| Placed WNS, ss, ideal clocks | -0.6 ns | -0.96 ns (voter state, first track bank); met after the tree | run 08 | open |
| Utilization outside the keep-out | 46% | 46.1% placed (run 04), 48.62% routed (run 10: 48.21%) | run 11, `make check-floorplan` | met placed, over routed |
| Hold-buffer area | under 8% of cell area | 1.76% (16,187 um2 of 917,828) | run 11, doc/hold_buffers.rst | met |
| Sustained crossing rate | 8.0 core cycles | 8.00 | bench +test=workload | met |
| L1 latency, every run | 16 cycles | 12 | every bench run | met |
| Bench, coverage | 9 runs pass, 90% lines and branches | 24 of 24 items, 98.0% lines, 98.3% branches | run 11, signoff | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 18 of 20 (90%) in control; survivors 22, 103 and 108 (doc/design_review.rst) | `make ci` on `a5d01f2`, signoff | met |
| Scan shift, every chain | 16 chains | 16 of 16 pass on the routed netlist (12,971 flops) | runs 10 and 11, `make scan-shift` | met |
| No control output unknown after reset (four-state) | l1_valid, l2_valid, ro_valid | 3 of 3 known | `make reset-x` | met |
| Static IR drop, power | 2% per rail | VDD 0.470% (8.46 mV), VSS 0.445%; 164.6 mW on the workload | run 11, signoff | met |
| Hand-off views | fast clock-to-output below slow | passes at 7,354 points on 1,222 tables | run 11, `make handoff` | met |

## What is closed and what is open

Closed: the specification (doc/), the full-size RTL of every unit, frozen at `3bfc859`, the reference model and
its vectors, the protocol models (`make model`), the unit tests, all nine testbench runs with 98% coverage, the
constraints of both modes, the flow from RTL to GDS with the hand-planned core_clk trunk, a balanced scan_clk tree,
the read registers at their SRAMs and the clock-leaf fixes of run 11, slew and capacitance at every corner (run
11), timing in both modes at every corner (run 10), the hand-off views of run 11 (`make views`, views/,
doc/views.rst), the hold-buffer report (doc/hold_buffers.rst, run 11) and the integration notes
(doc/integration.rst, run 10).

Open, each in signoff/pending with its figure, all from run 11: one antenna net after two rounds of repair after
detailed routing; one setup endpoint at ss (-0.023 ns) behind a chain of repeaters that the 1,000 um wire bound
of the repair built; clock-pin slew at tt (156.2 ps on 17 pins of three leaf drivers); core_clk skew and
insertion at ss (0.695 / 3.642 ns, now missed by four attempts: stock tree, trunk, taps at their registers'
centroid, equal stage counts with split leaves); placed WNS; routed utilization (48.62%). The ECO stage (`make
eco`, flow/scripts/eco.tcl) repairs the routed database and routes the block again with the cells in place,
since routing only the touched nets stopped on DRT-1010 on run 09 and run 10. On run 11 it wrote a routed
database with no antenna violation on the flow's check, but the reroute took setup back to -0.040 ns on its own
extraction, and that database is not signed off (runs/11_clock_leaves.rst). Eight mutants of run 11's draw survived the bench (the mutants check passes at 86.7% and 80%). The bench
now has checks for five of them (+test=align and +test=reset_link), each seen to fail on its mutant, and
doc/design_review.rst gives the reasons why the specification leaves the other three free; sign-off's bench
(24 of 24), coverage (98.0% lines, 98.3% branches) and mutants (29 of 30, 18 of 20 in control) checks pass with
them, in the CI run of `a5d01f2`. The release
(`signoff ... --release`, release notes) waits for a passing run.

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
| `make ci` | the test command (70 minutes in a fresh clone of commit `a5d01f2`, with an empty HOME, on eight cores pinned beside a flow run; under the bound of about 90; it passed): `signoff run ... --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check, and the bad-input cases of the hold-buffer and Liberty view checks |
| `make place` | synthesis, floorplan, scan insertion and placement, a database per stage under build/flow |
| `make cts`, `make route`, `make final` | clock tree, routing, GDS |
| `make eco` | up to two repair rounds on the routed database, both resizing only for setup on extracted wiring: the first also splits clock leaves over 110 fF, the second keeps the first's database when it already meets setup, hold, slew, load and the antenna rule; a round that changes cells legalizes them alone and routes the block again on the kept guides, as flow variant eco, whose results are the final ones that sign-off, the views and the own scripts read |
| `make signoff` | the whole flow with the ECO stage, the hand-off views, a full `signoff run`, and the own scripts (scan shift, four-state reset, clock trees, hold buffers, floorplan) |
| `make views` | hand-off views: GDS, netlist, LEF, Liberty and SPEF for each corner (each Liberty in a session of its own), both modes' standalone SDC, the hold-buffer report and a checksum manifest (`make handoff` on existing results) |
| `make model` | the Murphi models of the framing, link reset and readout flush protocols (outside CI) |
| `make link-test`, `make datapath-test`, `make readout-test`, `make model-test` | unit tests |

build/ is not part of the repository; every result is rebuilt from committed files.
