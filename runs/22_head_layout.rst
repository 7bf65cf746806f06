Layout of the framing repairs
=============================

Run 22 lays out the RTL of commit 5994b95, which carries every framing repair of runs 19 to 21 (design review, F10
to F14): the leave-out by arrival, the eight-cycle decision, the given-up record and the nearer sides only from the
second such wait. The flow is that of b16edbb with the ECO stage of f101b9e and 476bf40 (hold kept at 0.03 ns
through the rounds, delay cells for endpoints still under it, split tree copies beside their driver, a 3.40 ns
ceiling for the early-branch step) and probec_* in the ECO's dont_use list. No flow input changed during the run.

Flow
----

``make eco`` from an empty build folder on a new machine (started at 17:59, on the flow's fixed thread counts:
6 for synthesis to the tree and global route, 14 for detailed routing and the ECO rounds). Synthesis and placement
gave 58,981 cells after placement, taps included. The placed database, with ideal clocks, reads -2.88 ns of setup at
ss (``make placed-timing``), against the trial netlist's -0.6 ns (signoff/pending): u_voter/state[0], then
u_voter/fallback_declined at -2.47 ns and u_voter/state[3] at -1.82 ns. The tree step's repair took that to
-0.139 ns, and global routing's repair to -0.033 ns (u_tracks/pair_partial[792]), with no overflow:

.. code-block:: text

   4_1_cts.log   0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -2.065 | -48.0 | -76.6 | 137 | u_voter/state\[0\]$_DFF_PN1_/D
                139* | 12 | 69 | 47 | 3 | 11 | +0.0% | -0.139 | -1.8 | -2.3 | 137 | u_voter/state\[0\]$_DFF_PN1_/D
   5_1_grt.log   final | 12 | 76 | 68 | 15 | 8 | +0.0% | -0.033 | -0.0 | -0.0 | 1 | u_tracks/pair_partial\[792\]$_DFF_P_/D
                 Total  2538518  623415  24.56%  0 / 0 / 0

Detailed routing ended with no violation. The ECO figures are its own extraction with sign-off's rules:

=====================================  ===========  ==========  ============================================
Step                                   Setup (ns)   Hold (ns)   core_clk at ss, own extraction (ns)
=====================================  ===========  ==========  ============================================
round 1, before repair                 -0.048       +0.061      2.723 to 3.481 before the tree edits
round 1, repair before the reroute     +0.129 (1)   8 buffers   not read
round 1, after reroute                 -0.002       +0.072      2.770 to 3.544
round 2, early-branch step             -0.138       not read    3.009 to 3.500 (66 cells resized, 12 left
                                                                early), on round 1's wiring
round 2, repair before the reroute     +0.115 (1)   +0.041 (1)  not read
round 2, after reroute                 +0.085       +0.039      not read; one slew fault (below)
round 3, repair before the reroute     +0.100 (1)   +0.054 (1)  not read; 11 cells resized for slew, 4 hold
                                                                buffers
round 3, after reroute                 +0.063       +0.051      not read; the slew fault remains (1.05 ns)
last step                              no change    no change   no endpoint under 0.03 ns, no probe cell
=====================================  ===========  ==========  ============================================

(1) repair_timing's own figure, with its margin.

Round 1 split 11 core_clk drivers over 240 fF above late sinks and 110 leaf buffers over 110 fF, removed 7 extra
core_clk levels, gave 2 early branches a weaker root and 13,699 gates with slack to spare their smallest master
(53,285 um2 less). After its reroute the latest core_clk sink at ss is u_clusters/u_delay/l2_cluster[176] at
3.544 ns (``scripts/clock_trees.tcl`` on the round's database and its own ss extraction, a scratch reading): the 240
sinks of the clock gate u_clusters/u_delay/u_gate_output arrive at 3.355 to 3.544 ns. That gate stands at the east
edge (x 2,886 um), 1,420 um east of its trunk driver core_trunk_east_south_gates (a clkinv_16 at x 1,465 um that
feeds nine gates), and below it three levels of clkbuf_16 end on 195 fF, under the 240 fF at which round 1 splits a
driver. The second round's early-branch step slows early branches only, so it cannot bring this sink under 3.5 ns.

The early-branch step read 97 minutes of the second round (21:33 to 23:10). Each of its readings set the late
derates to 1 and back, which made every reading a full timing update. In two scratch sessions on round 1's database
and its own extraction, a reading after resizing core_trunk_east_north_west_south took 5.5 to 7.4 s with the derates
set and put back around it and 1.4 to 1.8 s with them left at 1, and gave the same arrivals (10,637 sinks, 2.770116
to 3.543907 ns, equal sums to 1e-6 ns) and the same slews. flow/scripts/eco_early_branches.tcl now takes them off
once for the step.

After the second round's reroute one pin is over its slew limit at ss: u_history/u_bank4/u_macro/addr0[4], at 1.04
ns against the 1.0 ns of the constraints, and 1.05 ns after the third round. Its net (u_history/u_bank4/net9752) is
driven by u_history/u_bank4/wire9768, a buf_16 at (1,180, 1,685) um, and has 67 loads: the SRAM pin at (484, 1,767)
um and 66 antenna diodes that the router's repair put around it. On round 2's database and its own extraction, the
net carries 206 fF of wire and 70 fF of pins; the slew is 0.351 ns at the driver and 1.037 ns at the SRAM pin, after
0.367 ns of wire delay. The edge is lost in the wire, not at the driver. The third round's slew repair resized 11
cells, found no stronger master for the driver, inserted no buffer, and then counted no driver over the limit (run
19 failed sign-off on this class of fault). A buffer beside the SRAM pin that drives it and its diodes, with the
long wire ending at that buffer's input, is the repair that the next layout needs.

The final report and GDS of the ECO variant followed the last step (00:54). ``make handoff`` then built the views
in 11.5 minutes, the hold-buffer and constraint sessions side by side (e2b3ad9), and they are committed in views/
with doc/hold_buffers.rst. runs/layout.png is this database (flow/scripts/layout_dump.tcl and
scripts/layout_picture.py).

The project's own scripts on the final database:

==========================================  ======================  =============================================  ======
Item                                        Target                  Run 22                                         State
==========================================  ======================  =============================================  ======
scan shift (make scan-shift)                every chain             16 of 16 chains, 13,340 flops (1)              met
four-state reset (make reset-x)             3 control outputs       3 of 3 known after reset (RTL)                 met
floorplan and scan (make check-floorplan)   every check             19 of 20; utilization 48.61%                   missed
hold buffers (doc/hold_buffers.rst)         under 8% of cell area   1,798 buffers, 17,181.5 um2, 1.88%             met
core_clk tree (make clock-trees)            3.5 ns, 0.6 ns skew     ss 3.491 / 0.495, tt 1.976 / 0.291,            met
                                                                    ff 1.317 / 0.196 ns
rx_clk trees, every corner                  3.0 ns, 0.5 ns skew     2.111 ns and 0.119 ns at worst (ss)            met
==========================================  ======================  =============================================  ======

(1) After a145afa: the first run stopped at a cloned sky130_fd_sc_hd__bufbuf_16 (clone7339) on chain 13, which the
script did not take for a buffer.

The clock trees were read on the hand-off's SPEF files. The latest core_clk sink at ss is still
u_clusters/u_delay/l2_cluster[176] below u_clusters/u_delay/u_gate_output, now at 3.491 ns, and the earliest is
u_clusters/u_delay/g_assembly[3].held[5] at 2.996 ns. The utilization misses its band by 0.61 points; run 20 read
47.98% and the placed database of 5994b95 46.20%.

Sign-off
--------

No whole ``signoff run`` was made on this database. ``signoff run signoff/octant_concentrator.toml --only timing
-j 6 --out build/signoff/p22_timing`` (a partial run, started at 00:54) gave:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 473 s
   FAIL  electrical   17 of 19 items passed, 474 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst u_history/u_bank4/u_macro/addr0[4] 1.05 ns (at most 1)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst u_history/u_bank4/u_macro/addr0[4] 1.05 ns (at most 1)
   PASS  slack        45 of 45 items passed, 476 s
   PASS  corners      12 of 12 items passed, 476 s
   PASS  clocks       43 of 43 items passed, 1018 s
   PASS  exceptions   3 of 3 items passed, 1018 s
   PASS  sdc          34 of 34 items passed, 1020 s
   PASS  constrained  19 of 19 items passed, 1022 s
   SIGNOFF FAIL octant_concentrator (not signed off): 7 passed; failed: electrical; not run: lock, design, ...

Its worst slacks (timing/MODE/CORNER/sta.tsv): setup at ss +0.063 ns in mode func (u_clusters/pair_lists[224])
and +6.552 ns in mode shift; hold at ff +0.051 ns in both modes (u_link2/record_words[12], a scan input). Clock-pin
slew at tt is 131.35 ps at worst (150 allowed), and core_clk's port registers lie within 0.305 ns of its mean at ss
(0.5 allowed). DRC, LVS, antenna, routing, equivalence, crossings, power and IR drop were not run. Run 22 is
therefore not signed off, and the slew fault above fails sign-off's electrical check as it stands.
