Early core_clk branches on the routed database
==============================================

The sixth attempt at the core_clk tree at ss_100C_1v60, made as a step of the ECO stage's second round
(flow/scripts/eco_early_branches.tcl, commit b340a81). The RTL is frozen at 3bfc859; synthesis to the ECO
stage's first round are run 14's, rebuilt from an empty build folder on this machine at 25b5170 (``make views``,
16:58 to 18:29 UTC, the Makefile's thread counts: six, fourteen for routing and the ECO stage), where the first
round printed run 14's figures again and ``make views`` wrote the committed views byte for byte. Only the
second round changed.

Cause
-----

Run 14 left core_clk at ss at 2.829 to 3.471 ns: insertion met 3.5 ns, skew missed 0.6 ns by 0.042 ns. Its
latest sinks are spread over several taps and gated branches (west-north-east-north, the u_tracks octet and pair
branches), so no single late branch could be moved; its earliest sinks are the trunk arms that attempt 5 did not
reach (the east-north, west-north and west-south arms) and the clusters' sorted gate. The late side was left as
it is, and the early side was slowed.

Attempt 5 set its rules on an estimate that gave split and joined nets their old wire capacitance in
proportion, and was 0.12 ns too optimistic. A first form of this step inserted a clock buffer ahead of each
early branch and was timed on the first round's extraction: reconnecting a trunk net's pin dropped that net's
extracted wiring from the timing, so the branches beside it read up to 0.05 ns early (the tree's latest sink
read 3.425 ns where it is 3.471). That form was dropped, and the step resizes only, which keeps every net and its
extracted wiring.

Change
------

The ECO stage's second round (``ECO_EARLY=1``) reads the first round's routed database with its own extraction
and, before its repair:

1. takes the core_clk sinks of scripts/clock_trees.tcl (register and SRAM clock pins, clock gates left out) and
   their arrivals at ss without derates; the mark is the latest arrival less 0.55 ns (ECO_EARLY_SKEW), and no
   branch's latest sink may pass the latest less 0.01 ns;
2. from the root down, gives each cell whose earliest sink is before the mark the weaker master (clock buffer,
   clock delay buffer, clock inverter or clock gate of the same function) with the least delay that brings that
   sink to the mark, or failing that the one that brings it nearest; a master is taken only if it adds no slew
   violation, keeps the cell's own edge within 0.4 ns at ss, and gives none of the branch's sinks an edge slower
   than the slowest sink's today (0.220 ns at ss), so that the sinks' clock slew at tt stays as it is; cells that
   drive sinks keep their drive;
3. takes the cells below a cell that could not reach the mark, and makes a second pass if siblings moved.

Each round of the ECO stage is now a database of its own in the Makefile, so a change to the second round's step
starts from the first round's database.

Results
-------

The second round (flow log 7_2_eco.log, 19:11 to 19:43 UTC at fourteen threads) printed::

    eco: core_clk at ss before the early-branch step: 10268 sinks, 2.829 to 3.471 ns, mark 2.921 ns
    eco: slowest core_clk sink edge at ss 0.220 ns, resized cells' edges held within 0.400 ns
    eco: early-branch pass 1, core_clk at ss 2.924 to 3.448 ns
    eco: 14 core_clk cells on early branches resized, 0 left early; at ss on the first round's wiring 2.924 to 3.448 ns (skew 0.524)

The fourteen cells: seven trunk tap buffers, five to clkbuf_4 (east-north-east-north, east-north-west-south,
west-north-east-south, west-south-east-north, west-south-east-south) and two to clkbuf_1 (west-north-west-south,
west-south-west-north); two tap buffers to clock delay buffers (west-north-west-north to clkdlybuf4s18_2,
west-south-west-south to clkdlybuf4s15_2); two trunk inverters from clkinv_16 to clkinv_8 (east-south and gate 1);
the west-north memory registers' first buffer to clkbuf_8; and the clusters' sorted gate to sdlclkp_1 with its
first buffer to clkbuf_2. Repair then resized one cell for setup (u_history write_data, 0.069
to 0.103 ns against the 0.1 ns margin), found no hold miss, and detailed routing ended with no violation and no
antenna net. The round's own extraction read setup +0.129 ns and hold +0.053 ns.

``signoff run --only parasitics`` on this database passed (174 s, build/signoff/p15). The project's own scripts
on those parasitics:

=====================================  ==========================  ==========================================
Script                                 Run 15                      Run 14
=====================================  ==========================  ==========================================
clock_trees, core_clk ss               2.922 / 3.437, skew 0.515   2.829 / 3.471, skew 0.642 (MISS)
clock_trees, core_clk tt               1.637 / 1.951, skew 0.314   1.589 / 1.973, skew 0.384
clock_trees, core_clk ff               1.093 / 1.302, skew 0.208   1.069 / 1.317, skew 0.247
clock_trees, verdict                   CLOCK TREES PASS            one miss
clock pins over 150 ps at tt           0                           0
hold buffers                           1,716, 16,286.9 um2, 1.77%  1,716, 16,286.9 um2, 1.77%
check-floorplan                        19 of 20, utilization       19 of 20, utilization 48.67%
                                       48.67% FAIL
=====================================  ==========================  ==========================================

The core_clk tree now meets 3.5 ns and 0.6 ns at every corner: at ss the earliest sink is u_l1/word[0] below the
u_l1 word gate, and the latest u_tracks/pair_partial[162] below the u_tracks pair gate. The step's estimate on the
first round's wiring (2.924 to 3.448 ns) was within 0.011 ns of the extracted result after routing. ro_clk (no
target) reads 2.403 to 3.336 ns at ss; the rx_clk trees are unchanged, at most 2.094 ns of insertion and 0.108 ns
of skew (rx_clk0 and rx_clk8, ss).

Routed utilization stays 48.67%: the resized cells are smaller, and the area moves by 171 um2 (920,507 to
920,336 um2 of standard cells in the hold-buffer report).

Sign-off
--------

A whole ``signoff run signoff/octant_concentrator.toml --record`` on this database at commit 0297ebf
(build/signoff/run16, fourteen jobs, 20:21 to 21:04 UTC) ended::

    SIGNOFF PASS octant_concentrator: 30 passed; not applicable: frozen, levels, faults, record

Its figures line: setup slack +0.12883 ns (func, ss: u_history/write_step[1] to write_data[0][75]), hold slack
+0.052929 ns (func and shift, ff: u_history/write_data[0][83] to write_data[0][84] through the scan input), power
165.71 mW, cell area 936,010 um2 (signoff's count, with taps and diodes), wire 4.27 m. Clock-pin slew at tt is
142.4 ps at worst (u_history bank 1 read_data[9]) against 150; port-register skew at ss is 0.191 ns for core_clk,
0.111 ns for ro_clk and 0.422 ns for scan_clk; static IR drop 0.471% on VDD and 0.447% on VSS. The rebuilt check
passed 7 of 7 items, so the committed views equal the rebuilt ones. runs/signoff.csv is this run's record
(commit b15c299).

A whole ``signoff run signoff/octant_concentrator.toml --release`` on the same database at commit b15c299
(build/signoff/release15, fourteen jobs, 21:05 to 21:46 UTC) ended with the same figures and::

    SIGNOFF PASS octant_concentrator: 31 passed; not applicable: frozen, levels, faults

with the record check passing 19 of 19 items against runs/signoff.csv. This is release 1.1 (doc/release_notes.rst).

Not run
-------

The database was not rebuilt from a clean checkout of one commit: the base flow and the first ECO round were built
by the flow of 25b5170 (with flow/scripts/eco.tcl as b340a81 commits it, whose new step the first round does not
run), and the second round at b340a81. The utilization was not the object of any change here.

Next
----

Routed utilization (48.67%) stays open: the outline is fixed by the die-area goal, and the cells that the check counts
(1,002,086 um2, taps and antenna diodes included) would have to lose about 39,900 um2 to reach 48%. A tally of that area on the final database by cell kind
(a scratch OpenROAD script, not committed; kinds by master and instance name) gave:

=================================  =======  ============
Kind                               Cells    Area (um2)
=================================  =======  ============
logic                              41,385   444,063.4
flops                              12,971   407,204.3
tap cells                          52,813    66,079.6
clock cells and gates               1,941    37,186.9
repair buffers (after placement)    1,384    18,041.1
antenna diodes                      6,262    15,670.0
hold buffers named hold*            1,065     9,790.6
tie cells                           1,079     4,050.1
=================================  =======  ============

(The hold-buffer report counts 1,716 hold buffers with 16,286.9 um2, since it also counts delay cells off the
clock trees that repair added under other names.) No one kind holds 39,900 um2 that could go without a cost
elsewhere; the antenna diodes, which the global-route repair places with a ratio margin of 30, and the repair
buffers are the first places to look. A rebuild from a clean checkout of the release commit is the next run.
