First synthesis and the storage depth
=====================================

The full RTL was synthesized first by yosys alone at LINK_FIFO_DEPTH 8 (read_slang, synth, dfflibmap and abc on
ss_100C_1v60, macros as black boxes), and then by the flow's hierarchical synthesis at depth 6.

=============================== ============ ======================
Synthesis                       Cells        Area (mm2, no macros)
=============================== ============ ======================
yosys alone, depth 8            45,440       not read
flow, hierarchical, depth 6     51,508       0.696
plan                            35,000       0.45 (with taps)
=============================== ============ ======================

The gap comes from the two merge networks. The track sorter came to 15,471 cells (plan 8,000) and the cluster
merger with its delay line to 8,227 (plan 3,500), because every entry carries its link and position for the tie
rule (19 to 22 bits), each compare-exchange costs about 55 cells, and the pipeline banks hold 40 down to 16
entries. The ten link front ends came to about 1,600 cells each, within the plan.

At every legal depth the count lies above 35,000, and the depth moves it by about 180 cells a link for each two
entries, so depth 6 is the legal value nearest 35,000 and the block was set to it. It absorbs a skew of 4 words.
The link front end is still simulated at depths 6, 8 and 12 (make link-test).

Not done: a smaller track sorter that reuses one top-16 selector four times per crossing measured 8,719 cells in a
unit synthesis. It would change the plan's merge network, whose registers load once per crossing, so it is left
for a reviewed architecture change.
