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
