Voter path, area recovery and the late core_clk branch
======================================================

Run 23 is signed off, but three of its figures were past a target: the placed WNS at ss with ideal clocks (-2.88
ns against the trial netlist's -0.6 ns, listed at -0.96 ns), core_clk insertion at ss (3.521 ns against 3.5 ns) and
utilization outside the keep-out (48.61% against 46% within 2 points). Run 24 lays out the RTL of 55e3868 with the
flow of ac516ec from an empty build folder, one run for all three.

Causes, read on run 23's databases
----------------------------------

Run 23's build folder was still on the machine, and these readings were made on it in scratch sessions (not
committed) before any change.

Placed WNS. ``flow/scripts/placed_timing.tcl`` on run 23's 3_place.odb, with the full path:

.. code-block:: text

   u_link2/timeout_count[5]   sdfrtp_1  0.797   start
   u_link2/_1520_ .. _1522_   inv, nand2, clkinv_1 (fanout 10)        2.595   link_active, inside the link
   u_voter/_4268_, _4270_     or3b_1, clkinv_1 (fanout 10)            5.022   participating
   u_voter/_5653_ .. _6751_   and2, then fa, ha, fa, ha, ha, fa, ha   11.579  the good count (seven adder stages)
   u_voter/_6216_ .. _6241_   compare and next state                  13.978  u_voter/state[0], slack -2.877

The same cone ends in fallback_declined (-2.47 ns), state[3] (-1.82), record_accept (-1.66), record_valid
(-1.51) and unframed (-1.32): the phase-7 majority vote, two ten-bit counts and a compare, behind link_active,
which each link front end formed from link_up and its header timeout in three gates. The first endpoints outside
that cone were u_history/write_data[0][154] at -1.01 ns (u_history/write_step[1] through 20 buffers of its
fanout) and u_voter/excluded[7] at -0.99 ns (a link's fill arithmetic into the target wait).

Utilization. On run 23's final database the cells that scripts/check_floorplan.py counts held 101,031 um2 of
buffers and inverters on signal nets, 60,576 um2 above the smallest master of each family: 986 buf_16, 406
buf_12, 717 buf_8 and 2,203 buf_6, most of them put on nets by repair_design at placement, and most of them
driving a routed load far below their strength. The area pass of the first ECO round had taken only logic gates
under 35 fF to their smallest master. Logic gates held 14,430 um2 above their smallest masters. About 37,000 um2
stood above the 48% bound. The 1,600 hold delay cells were read too (1,061 with over 0.4 ns of hold slack at ff),
and left alone.

core_clk insertion. The latest sink's capture path at ss on the hand-off's SPEF (a scratch OpenSTA session):

.. code-block:: text

   core_trunk_root_gates          clkinv_16   486 fF   0.928 ns
   core_trunk_east_south_gates    clkinv_16   458 fF   1.567 ns
   u_clusters/u_delay/u_gate_output/u_gate   sdlclkp_4             2.319 .. 2.361 ns
   clkbuf_0_u_clusters/u_delay/output_clk    clkbuf_16   79 fF
   clkbuf_1_1__f_u_clusters/u_delay/output_clk   clkbuf_16   196 fF   0.430 ns
   clkbuf_leaf_1_u_clusters/u_delay/output_clk   clkbuf_16   93 fF (30 sinks)

The first ECO round splits a tree driver above late sinks when it drives over 240 fF, on the routed database
before its own edits, where this driver stood below that. The round's leaf splits and reroute then left it at 195
fF and the sink at 3.544 ns (3.481 ns was the tree's latest before the round), and no later step speeds a late
branch: the second round's early-branch step slows early ones only.

Changes
-------

- 55e3868 (RTL): each link front end holds link_active in a register of its own, whose next value is link_up and
  not timed out in the next cycle, so the output equals the old one in every cycle; the voter's count of ones is a
  balanced tree of full and half adders. The count was compared with a reference count for all 1,024 inputs, and
  link_tb checks the register against link_up and the timeout in every cycle (fa860f0; it fails on a mutant whose
  timeout reads one count early).
- e569b63 (flow, ECO stage): in the first round, after the smallest-master pass, every further logic gate,
  register, buffer and inverter of a signal net with over 0.5 ns of setup slack takes the smallest master of its
  family whose slew at each load pin, on the extracted wiring at ss, stays within 0.6 ns (FLW-0772); in the second
  round, after the early-branch step, every tree buffer above a sink later than 3.40 ns that drives over 120 fF and
  six loads is split, with a copy beside it for the far half of its loads (FLW-0756).
- ac516ec (flow, ECO last step), made after the run's first final database (below): before the setup resizing,
  the last step splits every clock leaf whose loads are register clock pins alone and whose net carries over 110
  fF at ss on its extraction, as the first round does (FLW-0774/0775).
- 7cd0a20 (flow, ECO last step), made during the run, before the last step started: where setup on the step's own
  extraction is under 0.2 ns, the cells on those paths are resized to that margin by sizing alone before the hold
  endpoints are read (FLW-0773). The second round had repaired setup to +0.075 ns and read -0.115 ns after its own
  routing, and the last step, which routes the block once more, had no setup repair. On run 23's third-round
  database (a scratch session stopped before routing) the step resized 8 cells and read +0.202 ns.

Trials before the run
---------------------

Each on run 23's databases, in scratch folders, with copies of the scripts:

========================================================  ===========================================================
Trial                                                     Result
========================================================  ===========================================================
the new area pass alone on run 23's final database and    0.5 ns: 39,547 um2 (on the routed database, after the
the hand-off's ss SPEF, by slew bound and slack bound     first pass); 0.6 ns: 45,086; 0.7 ns: 49,053; 0.6 ns and
                                                          0.5 ns of slack: 47,653; 0.6 ns with registers: 47,333;
                                                          the committed setting (0.6 ns, 0.5 ns, registers):
                                                          49,965 um2, 7,457 cells
a first round on run 23's 5_route.odb with the pass at    5,410 cells, 39,547 um2; repair_design mended 468 slew
0.5 ns and 1.0 ns of slack (and a 160 fF tree bound,      violations (run 22: 473); setup +0.101 ns before the
later dropped)                                            reroute and -0.243 ns after it (u_history/write_data
                                                          [0][141], behind u_voter/record_valid's select fanout,
                                                          run 23: -0.002 ns); hold +0.057 ns; utilization
                                                          47.97% (make check-floorplan's script, 20 of 20)
a second round on run 23's 6_1_eco_first.odb with the     the step split clkbuf_1_1__f_u_clusters/u_delay/
late-branch step                                          output_clk (195 fF, latest sink 3.544 ns) and no other
                                                          driver; after the reroute setup +0.060 ns and hold
                                                          +0.032 ns (run 23's second round: +0.085 and +0.039);
                                                          scripts/clock_trees.tcl on the round's own extraction:
                                                          core_clk at ss 3.004 to 3.394 ns (skew 0.391), the
                                                          u_gate_output branch at 3.370 ns at most, where run 23's
                                                          final database read 3.521
========================================================  ===========================================================

The 160 fF bound of the first round's tree step was tried in the first trial: it split nine more drivers, none of
them above the late branch, whose driver stood under 160 fF on the routed database, so the bound stayed at 240 fF.

Flow
----

``make route`` from an empty build folder (commit 55e3868 for the RTL and the stages up to routing, started at
04:53, on the flow's fixed thread counts: 6 for synthesis to the tree and global route, 14 for detailed routing and
the ECO rounds), then ``make eco`` from 06:50 under the flow of e569b63; the last step ran under 7cd0a20. The first
two trials above shared the machine with the base flow (4 and 8 threads).

- Placement: 59,323 core cells and macros (taps left out). ``flow/scripts/placed_timing.tcl`` on 3_place.odb reads
  -1.68 ns (TNS -71.01 ns) at ss, against -2.88 ns in runs 22 and 23: u_voter/state[0] from u_voter/link_masked[7],
  whose fanout to the link front ends and the voter takes four buffers (1.56 ns) ahead of the participating gate,
  then the good count (4.2 ns, six adder cells with the compare's first stage) and the state logic. Next come
  u_voter/frame_tag[2] at -1.26 ns, u_history/write_data[0][150] at -1.24 ns, u_voter/excluded[8] at -1.16 ns,
  u_voter/fallback_declined at -1.07 ns and u_voter/state[3] at -0.85 ns. The link_active cone of runs 22 and 23
  is gone from the worst paths, and the placed WNS still misses both -0.6 ns and the -0.96 ns of run 08.
- Clock tree: the flow's repair after the tree went from -2.239 ns to +0.001 ns (run 23: -0.139 ns).
- Global route: -0.105 ns (u_voter/holders_majority, 9 endpoints, TNS -0.6 ns; run 23: -0.033 ns), no overflow;
  detailed routing ended with no violation.

The ECO rounds, on their own extraction with sign-off's rules:

=========================================  ===========  ==========  ==============================================
Step                                       Setup (ns)   Hold (ns)   Note
=========================================  ===========  ==========  ==============================================
round 1, before its edits (06:51)          -0.099       +0.024      core_clk at ss 2.496 to 3.427 ns
round 1, area passes                       not read     not read    13,611 gates, 53,723 um2 (FLW-0735); 7,716 of
                                                                    39,511 cells, 51,573 um2 (FLW-0772)
round 1, tree and leaves                   not read     not read    mux2_8, 1 weaker early root, 8 extra levels
                                                                    removed, 23 drivers over 240 fF split, 110
                                                                    leaves over 110 fF split
round 1, repair before the reroute         +0.025 (1)   +0.031 (1)  446 slew violations mended (444 resized, 59
                                                                    buffers), 436 cells sized up, 8 hold buffers
round 1, after reroute (07:38)             -0.583       +0.022      antenna loop: 386 nets (727 diodes), 27 (103),
                                                                    3 (4), 1 (1), then none
round 2, early-branch step                 not read     not read    2.653 to 3.458 ns before; 51 cells resized, 17
                                                                    left early; 2.861 to 3.377 ns on round 1's
                                                                    wiring (skew 0.516)
round 2, late-branch step                  not read     not read    clk_eco_tree_15 (224 fF, latest sink 3.458
                                                                    ns) and clkbuf_1_0__f_u_tracks/sort_clk (243
                                                                    fF, 3.419 ns) split
round 2, repair before the reroute         +0.075 (1)   +0.052 (1)  50 slew violations (49 resized), 114 cells
                                                                    sized up, 1 hold buffer
round 2, after reroute (08:22)             -0.115       +0.050      antenna loop: 43 nets (61 diodes), then none
round 3, repair before the reroute         +0.067 (1)   not read    10 slew violations, 25 cells sized up, 1 hold
                                                                    buffer; no pin over 0.9 ns of slew
round 3, after reroute (08:51)             +0.107       +0.065      antenna loop: 36 nets (49 diodes), 1 (2), then
                                                                    none
last step, before its edits                +0.107       +0.065      no hold endpoint under 0.03 ns, no probe
                                                                    cell, no pin over 0.9 ns of slew
last step, setup resizing                  not read     not read    36 cells resized to 0.2 ns (FLW-0773)
last step, after reroute (09:21)           +0.124       +0.063      antenna loop: 29 nets, 2, then none (47
                                                                    diodes); no slew or load violation; the first
                                                                    final database, replaced (below)
last step again under ac516ec (09:34)      +0.107       +0.065      6 clock leaves over 110 fF split, the leaf of
                                                                    the 152.3 ps pins (below) among them, then 36
                                                                    cells resized for setup
last step again, after reroute (10:06)     +0.139       +0.062      antenna loop: 30 nets, 3, then none; no slew
                                                                    or load violation; the final database
=========================================  ===========  ==========  ==============================================

(1) repair_timing's own figure, with its margin.

Round 1's figure after its reroute, -0.583 ns, is a 0.61 ns loss against its repair (run 23: 0.13 ns). The worst
paths read then (a scratch session on the round's database and its slow extraction) run from the input port
cmd_valid through a hold delay cell and the port buffer input1104 (a buf_2 there; the flow puts buf_4 at the
ports) into u_config/u_parser (-0.513 ns there), and from u_voter/record_valid through u_history's write select
into u_history/write_data, through buffers and gates at drive 1 and 2 on long wires. Which of those masters the
area pass chose was not traced cell by cell. The second round lost 0.19
ns to its reroute, and the third gained 0.04 ns. Rounds 2 and 3 mended it by sizing, and 7cd0a20
gives the last step, which routes the block once more, the same kind of repair to 0.2 ns.

A scratch reading of round 3's database (``scripts/clock_trees.tcl`` on the round's slow and fast extraction, the
slow one standing in for tt) gave core_clk at ss 2.852 to 3.377 ns (skew 0.525) and at ff 1.093 to 1.292 ns, and
``scripts/check_floorplan.py`` 47.80% utilization, 20 of 20.

The first final database
------------------------

The first last step (under 7cd0a20) ended at 09:21, and the final report, GDS, hand-off views and the project's own
scripts followed: utilization 47.81% (``make check-floorplan``, 20 of 20), scan shift 16 of 16 chains with 13,350
flops, core_clk at ss 2.850 to 3.373 ns (skew 0.523), at tt 1.635 to 1.899 ns and at ff 1.092 to 1.278 ns, rx_clk at
most 2.127 ns and 0.107 ns, hold buffers 1,800 (17,017.6 um2, 1.96%). ``make clock-trees`` also lists register clock
pins over 150 ps at tt: 8, all below clkbuf_4_12_0_core_trunk_east_south_west_south_clock (118.8 fF at tt), at
152.3 ps at worst, where sign-off's clock check allows 150 ps; run 19 failed sign-off on this class of fault. The
whole sign-off run on it was started at 09:30 and stopped at 09:33: its ``rebuilt`` check had failed, because the
script that ran the steps copied the hand-off views into views/ after starting it. ac516ec then ran the last step
again from the third round's database, and the run goes on from there.

The final database
------------------

The last step under ac516ec ended at 10:06, then the ECO variant's final report and GDS. The project's own scripts
on the final database (the clock trees on the hand-off's SPEF files):

==========================================  ======================  =============================================  ======
Item                                        Target                  Run 24                                         State
==========================================  ======================  =============================================  ======
scan shift (make scan-shift)                every chain             16 of 16 chains, 13,350 flops                  met
four-state reset (make reset-x)             3 control outputs       3 of 3 known after reset (RTL of 55e3868)      met
floorplan and scan (make check-floorplan)   every check             20 of 20; utilization 47.81%                   met
hold buffers (doc/hold_buffers.rst)         under 8% of cell area   1,800 buffers, 17,017.6 um2, 1.96%             met
core_clk tree (make clock-trees)            3.5 ns, 0.6 ns skew     ss 3.378 / 0.526, tt 1.903 / 0.266,            met
                                                                    ff 1.272 / 0.180 ns
rx_clk trees, every corner                  3.0 ns, 0.5 ns skew     2.128 ns and 0.108 ns at worst (ss)            met
clock pins over 150 ps at tt                none (sign-off limit)   0                                              met
==========================================  ======================  =============================================  ======

The latest core_clk sink at ss is u_tracks/octet_partial[73] below the clock gate u_tracks/u_gate_sort (3.378 ns),
and the earliest u_history/u_bank2/u_macro/clk1 (2.852 ns). The branch of run 23's miss, below
u_clusters/u_delay/u_gate_output, ends at 3.111 ns at ss. The scan chains hold ten flops more than run 23's, the
link_active registers. The utilization is 0.80 points under run 23's; the two area passes of the first round took
105,296 um2 of masters back, and the round's repair, the 1,000 antenna diodes of the ECO rounds and the later
rounds added some of it again.

views/, doc/hold_buffers.rst and runs/layout.png come from this database (``make handoff``, 10:06 to 10:13;
flow/scripts/layout_dump.tcl and scripts/layout_picture.py).

Sign-off
--------

``signoff run signoff/octant_concentrator.toml --record -j 13 --out build/signoff/octant_concentrator``, a whole
run, started at 10:13 on the final database, ended at 11:03:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2278 s
   PASS  rtl          7 of 7 items passed, 2483 s
   PASS  mutants      2 of 2 items passed, 2559 s
   PASS  power        14 of 14 items passed, 2636 s
   PASS  ir           2 of 2 items passed, 2839 s
   PASS  gatesim      22 of 22 items passed, 2890 s
   PASS  drc          3 of 3 items passed, 2948 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS octant_concentrator: 30 passed; not applicable: frozen, levels, faults, record

Its figures (report.json and timing/MODE/CORNER/sta.tsv):

- setup at ss +0.139 ns in mode func (u_tracks/pair_partial[93], from u_link0/record_contribute), and +4.942 ns in
  mode shift, where the worst check is recovery (u_link9/record_contribute from core_rst_n; shift setup +6.073 ns);
  hold at ff +0.062 ns in both modes (u_link3/record_stage[84], a scan input);
- slew at ss 0.766 ns at worst, on u_history/u_bank4/u_macro/addr0[6], with no pin over 1.0 ns;
- clock-pin slew at tt 128.7 ps at worst (150 allowed), on u_tracks/pair_partial[369]; core_clk's port registers
  within 0.169 ns of its mean of 3.133 ns at ss (0.5 allowed);
- power 164.7 mW at tt on the workload, static IR drop 0.467% on VDD and 0.448% on VSS;
- 70,646 placed cells, 884,711 um2 of cells (run 23: 932,512), 4,417,642 um of wire, no router or DRC violation;
- mutants 27 of 30 and 17 of 20, lines 96.98%, branches 97.23%, bench 26 of 26.

runs/signoff.csv now holds this run's figures: against run 23's rows, 884,711 um2 of cells for 932,512, 55,761
synthesized cells for 55,657 (the RTL change), 39,063 excepted endpoints for 39,055 and 69,703 timed endpoints for
69,666. Run 24 is signed off. The project's own scripts meet every target on it; the placed WNS (-1.68 ns) stays in
signoff/pending.
