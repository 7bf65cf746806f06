Slew repair on the head's layout
================================

Run 23 lays out the RTL of commit 5994b95, the same RTL as run 22, with the flow of d759320: run 22's flow
(b16edbb) with the early-branch step's late derates taken off once for the step (0400b5e) and a new ECO step,
flow/scripts/eco_slew.tcl, which the last ECO round and the last step run on their own extraction before any
other edit. Every signal pin over 0.9 ns of slew at ss (the limit is 1.0 ns) gets a sky130_fd_sc_hd__buf_8
halfway between its net's driver and the pin, and the buffer takes over the loads nearer the pin than that
point, the antenna diodes around it included. Pins on the clock network are left to the tree steps. The first ECO
round now starts from 5_route.odb, without the base flow's own final report and GDS.

Flow
----

``make eco`` from an empty build folder on a new machine (15 cores), on the flow's fixed thread counts: 6 for
synthesis to the tree and global route, 14 for detailed routing and the ECO rounds. Synthesis to detailed routing
ran from 23:07 to 00:30, under the Makefile of 3101089, whose stages up to routing are those of d759320. make was
then stopped in the base flow's own final report, which the first round no longer waits for, and started again at
00:32 with the Makefile of d759320; the ECO rounds ran from there. Every figure up to the third round's start
equals run 22's (runs/22_head_layout.rst): the placed database reads -2.88 ns (``make placed-timing``), the tree's
repair leaves -0.139 ns and global routing's -0.033 ns with no overflow, detailed routing ends with no violation,
and the first two ECO rounds give the same figures:

=======================================  ===========  ==========  ============================================
Step                                     Setup (ns)   Hold (ns)   Note
=======================================  ===========  ==========  ============================================
round 1, after reroute (00:32-01:01)     -0.002       +0.072      as run 22
round 2, early-branch step               not read     not read    66 cells resized, 12 left early, core_clk at
                                                                  ss 3.009 to 3.500 ns, as run 22
round 2, after reroute (01:03-01:44)     +0.085       +0.039      one pin over the slew limit, as run 22
round 3, before repair                   +0.085       +0.039      slew step: u_history/u_bank4/u_macro/addr0[4]
                                                                  at 1.037 ns, one buffer
round 3, after reroute (01:45-02:08)     +0.072       +0.053      no slew or load violation at the limit
last step, before its edits              +0.072       +0.053      no hold endpoint under 0.03 ns, no probe
                                                                  cell; slew step: u_history/u_bank0/u_macro/
                                                                  addr0[6] at 0.946 ns, one buffer
last step, after reroute (02:09-02:43)   +0.101       +0.050      no slew or load violation
=======================================  ===========  ==========  ============================================

The ECO figures are its own extraction with sign-off's rules. The early-branch step, which read 97 minutes of run
22's second round on the earlier machine, ended within 14 minutes of the round's start here.

The two buffers (flow/scripts/eco_slew.tcl, FLW-0769 in the round logs):

.. code-block:: text

   7_3_eco.log  u_history/u_bank4/u_macro/addr0[4] reads 1.037 ns of slew; a sky130_fd_sc_hd__buf_8 at (831.7, 1726.3) um
                drives it and 66 more of the 67 loads of u_history/u_bank4/net9752 (driver u_history/u_bank4/wire9768
                at 1179.8, 1685.3 um)
   7_4_eco.log  u_history/u_bank0/u_macro/addr0[6] reads 0.946 ns of slew; a sky130_fd_sc_hd__buf_8 at (831.7, 360.5) um
                drives it and 66 more of the 67 loads of u_history/u_bank0/net9770 (driver u_history/u_bank0/wire9786
                at 1179.8, 406.9 um)

The second net is the first one's mirror on the south bank row: after the third round's routing its pin read
0.946 ns, under the limit and over the step's 0.9 ns. On the final database and the last step's slow extraction
(a scratch session of OpenSTA), the two SRAM pins read 0.705 and 0.766 ns, the new buffers' outputs 0.473 and
0.506 ns, and their inputs, which each end a net of one load from the old buf_16, 0.147 and 0.141 ns.

The final report and GDS of the ECO variant followed (02:43 to 02:46).

The project's own scripts on the final database (the clock trees on the hand-off's SPEF files):

==========================================  ======================  =============================================  ======
Item                                        Target                  Run 23                                         State
==========================================  ======================  =============================================  ======
scan shift (make scan-shift)                every chain             16 of 16 chains, 13,340 flops                  met
four-state reset (make reset-x)             3 control outputs       3 of 3 known after reset (RTL)                 met
floorplan and scan (make check-floorplan)   every check             19 of 20; utilization 48.61%                   missed
hold buffers (doc/hold_buffers.rst)         under 8% of cell area   1,798 buffers, 17,181.5 um2, 1.88%             met
core_clk tree (make clock-trees)            3.5 ns, 0.6 ns skew     ss 3.521 / 0.522, tt 1.993 / 0.309,            missed
                                                                    ff 1.326 / 0.205 ns
rx_clk trees, every corner                  3.0 ns, 0.5 ns skew     2.111 ns and 0.117 ns at worst (ss)            met
==========================================  ======================  =============================================  ======

The latest core_clk sink at ss is still u_clusters/u_delay/l2_cluster[176] below the clock gate
u_clusters/u_delay/u_gate_output, now at 3.521 ns, 21 ps over the target; run 22 read 3.491 ns there. The same
script on the third round's database and its own slow extraction (a scratch reading) gave 3.520 ns, and on the
final database with the last step's own extraction 3.521 ns. So the third round's routing, with one buffer more
than run 22's, already put that sink 29 ps later, and the last step's routing kept it there. Each ECO round routes
every net again on the kept guides, clock nets included, and this branch ends 1,420 um east of its trunk driver:
run 22's record gives 3.544 ns after the first round and 3.500 ns on the first round's wiring after the
early-branch step, which slows early branches only. The branch has no margin to routing. The early sink,
u_clusters/u_delay/u_ram/u_macro/clk1 at 2.999 ns, keeps the skew at 0.522 ns, within its 0.6 ns. The
utilization is run 22's figure again; the two buffers add 30 um2 of cells.

Sign-off
--------

``make handoff`` then built the views in 6 minutes (02:46 to 02:52), and they are committed in views/ with
doc/hold_buffers.rst. runs/layout.png is this database (flow/scripts/layout_dump.tcl and
scripts/layout_picture.py). ``signoff run signoff/octant_concentrator.toml --record -j 12 --out
build/signoff/octant_concentrator``, a whole run started at 02:52, ended at 03:45:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 1229 s
   PASS  crossings    6 of 6 items passed, 1389 s
   PASS  lvs          11 of 11 items passed, 1735 s
   PASS  electrical   19 of 19 items passed, 2500 s
   PASS  slack        45 of 45 items passed, 2502 s
   PASS  mutants      2 of 2 items passed, 2672 s
   PASS  drc          3 of 3 items passed, 2704 s
   PASS  clocks       43 of 43 items passed, 2864 s
   PASS  ir           2 of 2 items passed, 2958 s
   PASS  routing      6 of 6 items passed, 2998 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS octant_concentrator: 30 passed; not applicable: frozen, levels, faults, record

Its figures (report.json and timing/MODE/CORNER/sta.tsv):

- setup at ss +0.101 ns in mode func (u_tracks/pair_partial[53]) and +6.563 ns in mode shift, where the worst
  check is recovery at +5.718 ns (u_link9/u_down_sync/sync_out from core_rst_n); hold at ff +0.050 ns in both
  modes (u_link1/record_stage[84], a scan input);
- slew at ss 0.852 ns at worst, on u_history/u_bank4/u_macro/addr0[5], with no pin over 1.0 ns;
- clock-pin slew at tt 136.22 ps at worst (150 allowed), on u_clusters/u_delay/data_pending[0]; core_clk's port
  registers within 0.336 ns of its mean of 3.184 ns at ss (0.5 allowed);
- power 167.3 mW at tt on the workload, static IR drop 0.470% on VDD and 0.447% on VSS;
- 70,808 placed cells, 932,512 um2 of cells, 4,467,594 um of wire, no router or DRC violation;
- mutants 28 of 30 and 17 of 20, lines 96.9%, branches 97.2%.

runs/signoff.csv now holds this run's figures. Against release 1.2's rows it has 932,512 um2 of cells for
889,426, 39,055 excepted endpoints for 37,613 and 55,657 synthesized cells for 51,953: the RTL of the framing
repairs and the history-full bit is larger than release 1.2's, and run 23 was recorded on it. A later rebuild of
this commit is compared with these rows.

Run 23 is signed off. Two of the project's own targets are missed on it: core_clk insertion at ss (3.521 ns
against 3.5 ns) and utilization outside the keep-out (48.61% against 46% within 2 points), so ``make signoff``,
which runs the own scripts after sign-off, ends in failure on ``make clock-trees`` and ``make check-floorplan``.
