Area recovery in the ECO stage
==============================

Run 15 left one target of the project's own scripts open: routed utilization outside the keep-out was 48.67%
against 46% within 2 points, and the cells that scripts/check_floorplan.py counts (1,002,086 um2, taps and
antenna diodes included) had to lose about 39,900 um2 to reach 48%. The outline is fixed by the die-area goal.
This run is the first aimed at that target. The RTL is frozen at 3bfc859; the change is one step in the ECO
stage's first round (flow/scripts/eco_downsize.tcl, commits 64915e1 and 6762885).

Cause
-----

The final database of run 15 holds 9,160 mux2_4 cells (137,532 um2, the largest logic master by area), nearly all
in the compare-exchange units of the sorters. The synthesized netlist already has 9,133 of them: the flow
synthesizes each module on its own, and ABC's speed script sizes the muxes that drive a module's outputs for a
load that it cannot see. Read on run 15's own extraction (a scratch OpenROAD session, not committed), half of the
mux2_4 drive under 10.4 fF and three quarters under 19.4 fF at ss, and most logic gates of the block have over
3 ns of setup slack at ss. Logic gates with more than 1 ns of slack and under 35 fF of load hold 48,849 um2 above
the smallest master of their family (44,351 um2 under 25 fF). Nothing after synthesis takes that area back: the
flow's repair sizes up and never down.

Trials
------

All on scratch copies; none of them changed a committed file except the last two.

=============================================================  ==================================================
Trial                                                          Result
=============================================================  ==================================================
ABC's area script in synthesis (``ABC_AREA=1``, synthesis      693,406 um2 of cells against 695,702 with the
only, in a scratch build folder)                               speed script, but 87,847 cells against 51,953: it
                                                               maps the muxes into nand2 gates. Dropped at
                                                               synthesis.
``repair_timing -recover_power 100`` on run 15's final         9,031 cells resized, 961,123 um2 (40,963 less),
database with its extraction, all cells                        setup +0.065 ns; but buffers that drive long wires
                                                               went to drive 1, with slews up to 5.78 ns at ss
the same, with buffers, inverters and delay cells kept         6,921 cells resized, 976,032 um2 (26,054 less),
                                                               4,948 slew and 245 load violations; the
                                                               repair_design that followed stopped with RSZ-0074
eco_downsize.tcl (below), 25 fF bound, then the ECO round's    11,901 gates, 42,637 um2 less; 960,318 um2 after
repair, before routing                                         repair (246 slew violations mended), setup +0.159
the same with a 35 fF bound                                    13,035 gates, 48,816 um2 less; 955,456 um2 after
                                                               repair (456 slew violations mended), setup +0.161,
                                                               hold +0.053 ns
ECO first round at 64915e1 (swaps after the incremental        global_route -end_incremental stopped:
global route started)                                          ``[ERROR GRT-0183] Net
                                                               core_trunk_west_north_memory_clock: heap underflow
                                                               during 3D maze routing.`` The 13,012 swaps had
                                                               marked their nets for rerouting.
ECO first round at 6762885 (swaps before the start)            routed, below
=============================================================  ==================================================

Change
------

The ECO stage's first round (``ECO_DOWNSIZE=1``) reads its extraction of the routed database and, before the
incremental global route starts, gives each logic gate with over 1 ns of setup slack at ss and under 35 fF of
extracted load the smallest master of its family (same function and pins; buffers, inverters, delay cells,
registers, clock gates, tie cells and clock-network cells keep theirs). The swapped gates' nets keep the routed
database's guides, since a smaller master lies inside the old footprint and detailed routing extends a guide to a
pin outside it. The round's repair then runs as before: repair_design with 20% slew and load margins, sizing-only
setup repair with a 0.1 ns margin, and hold repair.

Results
-------

In the first round (flow log 7_1_eco.log, thread count fourteen)::

    eco: 13113 logic gates with over 1.0 ns of slack and under 35.0 fF of load take the smallest master of their family, 49276 um2 less

repair_design mended 473 slew violations (471 cells resized, 115 buffers in 197 nets), setup repair sized up 11
cells and hold repair inserted 11 buffers. Detailed routing ended with no violation; the antenna loop found 82
nets (152 diodes), then 4 (8 diodes), then 1 (4 diodes), then none, where run 15's first round found 31 and 2.
The round's own extraction read setup +0.117 and hold +0.037 ns (run 15: +0.109 and +0.039).

The second round's early-branch step resized 16 core_clk cells (run 15: 14) and estimated core_clk at ss at
2.918 to 3.445 ns on the first round's wiring. Its repair mended 45 slew violations by resizing 43 cells, sized
up one cell for setup and found no hold miss; the antenna loop found 30 nets (41 diodes), then 1 (1 diode), then
none. Its own extraction read setup +0.032 and hold +0.041 ns.

The project's own scripts on this database, with ``signoff run --only parasitics`` (build/signoff/p17):

=====================================  ==========================  ==========================================
Script                                 Run 17                      Run 15
=====================================  ==========================  ==========================================
check-floorplan                        20 of 20, utilization       19 of 20, utilization 48.67% FAIL
                                       47.89%
clock_trees, core_clk ss               2.914 / 3.486, skew 0.572   2.922 / 3.437, skew 0.515
clock_trees, core_clk tt               1.642 / 1.991, skew 0.349   1.637 / 1.951, skew 0.314
clock_trees, core_clk ff               1.095 / 1.326, skew 0.230   1.093 / 1.302, skew 0.208
clock_trees, rx_clk worst at ss        2.089 insertion (rx_clk0),  2.094 / 0.108
                                       0.105 skew (rx_clk8)
clock_trees, verdict                   CLOCK TREES PASS            CLOCK TREES PASS
clock pins over 150 ps at tt           0                           0
scan shift                             16 of 16 chains             16 of 16 chains
=====================================  ==========================  ==========================================

Routed utilization now meets the bound, by 0.11 points. The core_clk tree still meets 3.5 and 0.6 ns at every
corner, with less room than run 15 (0.014 ns of insertion at ss): the tree's latest sink at ss is now
u_link7/record_stage[51] below the west-north-east-north tap, where run 15's was in u_tracks.

Clean build and sign-off
------------------------

The database judged here was built by ``make views`` from a fresh clone at commit 6762885 with build/ linked to
an empty folder under /var/cache (23:46 UTC on 2026-12-22 to 02:25 UTC on 2026-12-23, the Makefile's thread
counts, beside the trial runs at lower priority). Its ECO rounds printed the figures above to the last digit, as
the trial in run 15's build folder had, and its netlist, LEF, Liberty views and both SDC files were byte for byte
those of the trial (its GDS and SPEF files differ only in their date stamps). Commit 69470c0 adds the views and
the hold-buffer report and changes no input of the flow; the clone moved to it, ``make views`` wrote the hand-off
again without rebuilding any stage, and the committed views equal the rebuilt ones.

A whole ``signoff run signoff/octant_concentrator.toml --record`` on that database at 69470c0
(build/signoff/run17, fourteen jobs, 02:31 to 03:16 UTC) ended::

    SIGNOFF PASS octant_concentrator: 30 passed; not applicable: frozen, levels, faults, record

Its figures: setup slack +0.032411 ns (func, ss: u_link7/timeout_count[5] to u_voter/state[3]), hold slack
+0.041268 ns (func and shift, ff: u_clusters/pair_lists[282] to u_link8/record_stage[34] through the scan input),
shift setup +7.107 ns at ss, scan_out hold +0.352 ns at ff, power 164.17 mW, cell area 889,426 um2 (signoff's
count, with taps and diodes; run 15: 936,006), utilisation over the whole core 47.57%, wire 4.31 m. Clock-pin slew
at tt is 147.8 ps at worst (u_l1/half_sums[12]) against 150; port-register skew at ss is 0.192 ns for core_clk,
0.113 ns for ro_clk and 0.429 ns for scan_clk; static IR drop 0.469% on VDD and 0.446% on VSS. runs/signoff.csv
is this run's record (commit 851a2a4).

The project's own scripts on the same database, with build/signoff/run17's parasitics: ``make clock-trees``
printed the table above (CLOCK TREES PASS), ``make hold-buffers`` (to a scratch report) gave the committed
doc/hold_buffers.rst again but for the parasitics' folder name (1,717 buffers, 16,296.9 um2, 1.87% of 873,473
um2; HOLD BUFFERS PASS), ``make check-floorplan`` on the ECO database passed 20 of 20 (utilization 47.89%),
``make scan-shift`` passed 16 of 16 chains and ``make reset-x`` 3 of 3 outputs.

A whole ``signoff run signoff/octant_concentrator.toml --release`` on the same database at commit 851a2a4
(build/signoff/release17, fourteen jobs, 03:17 to 03:57 UTC) ended with the same figures and::

    SIGNOFF PASS octant_concentrator: 31 passed; not applicable: frozen, levels, faults

with the record check passing 19 of 19 items against runs/signoff.csv. This is release 1.2
(doc/release_notes.rst).

What this costs
---------------

Setup slack at ss fell from +0.129 to +0.032 ns, and the core_clk tree's room below its 3.5 ns insertion bound
at ss from 0.063 to 0.014 ns; clock-pin slew at tt rose from 142.4 to 147.8 ps. The smaller gates load no clock
net, so the tree moved with the rerouted wiring of both rounds and with the second round's early-branch step,
which reads it. Each ECO round now repairs antennas more often (82 and 30 nets on the first pass against 31 and 0).

Next
----

Routed utilization meets its bound by 0.11 points only; a netlist change that adds area would undo it. The
synthesis cause (ABC's output sizing in the hierarchical flow) is left as it is, since changing it would move
every stage before the ECO stage.
