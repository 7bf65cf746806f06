Late core_clk branches on the routed database
=============================================

The fifth attempt at the core_clk tree at ss_100C_1v60, made as a step of the ECO stage on the routed database
of run 13's base flow (``make final`` at a5d01f2, which this run did not rebuild). The RTL is frozen at 3bfc859
and no flow stage before the ECO changed. The ECO stage ran at fourteen threads.

Cause
-----

Run 13 met the core_clk tree at tt and ff and missed it at ss (3.735 ns of insertion and 0.770 ns of skew). A
clock path report at ss on run 13's sign-off parasitics, without derates, to the latest sink
(u_tracks/tail_list[107], below the u_tracks octet gate):

=====================================================  ========  ==========  ==========
Cell                                                   Load fF   Delay ns    Arrival ns
=====================================================  ========  ==========  ==========
u_core_clock_mux/u_mux (mux2_4)                        84        0.555       0.577
core_trunk_root_gates (clkinv_16)                      498       0.502       1.079
core_trunk_gate_4 (clkinv_16)                          196       0.538       1.537
u_tracks/u_gate_octet/u_gate (sdlclkp_4)               36        0.522       2.058
clkbuf_0_u_tracks/octet_clk (clkbuf_16)                95        0.368       2.426
clkbuf_1_1__f_u_tracks/octet_clk (clkbuf_16)           371       0.635       3.061
clkbuf_leaf_8_u_tracks/octet_clk (clkbuf_16)           108       0.585       3.646
=====================================================  ========  ==========  ==========

Three things set the figure. The clock mux ahead of both trunk roots takes 0.56 ns, common to every sink.
Every branch that arrives after about 3.4 ns passes a clock buffer of the builder's upper levels that drives 240
to 430 fF (fourteen such buffers on the late side), which takes 0.5 to 0.64 ns and hands a slow edge to the
leaves. The history banks' read-data registers pass one or two more buffers than the rest of their branch
(buffers of one or two loads and under 30 fF). On the early side, the earliest sinks (2.965 ns, link 4 and 5
record words below the east-north-west-south tap) sit on taps whose small trees are fast.

Change
------

flow/scripts/eco_clock_tree.tcl, sourced by the ECO stage's first round (ECO_TREE=1) before the leaf split,
on the routed database with its extracted wiring:

1. The clock mux cell becomes mux2_8 (the trunk script leaves it FIRM, so it is set PLACED to be legalized).
2. Each branch whose earliest sink is less than 0.06 ns after the tree's earliest gets a weaker root (its trunk
   tap buffer or its clock gate): the strongest that brings that sink to the mark while the branch's latest sink
   stays within 0.4 ns of it. Resizing keeps the extracted wiring, so each choice is timed when it is made.
3. A clock buffer of one or two buffer loads and under 30 fF, with every sink below it later than the earliest
   sink plus 0.55 ns, is removed and its loads join its input net.
4. Each core_clk driver over 240 fF with at least six loads, whose sinks all arrive later than the earliest
   plus 0.3 ns, has its loads split in two by position, and a copy drives the far half from their centroid.

The rules were set on run 13's routed database with its sign-off parasitics, with the changed nets given their
old wire capacitance in proportion (half of an output net's wire for each half of a split, and the sum of both
nets' wires where a buffer was removed). That estimate gave 2.794 to 3.315 ns at ss (skew 0.521 ns), against
2.965 to 3.735 ns, and a setup slack of -0.04 ns before repair (u_link3/record_contribute to
u_tracks/pair_partial[292]: its launch branch was given a weaker tap and its capture branch a split). A first
setting of the mark at 0.12 ns after the earliest sink gave -0.17 ns on the same path and was dropped.

Results
-------

The ECO stage (``make eco`` at a1473a3, fourteen threads, on run 13's routed database) printed, in its first
round (flow log 7_1_eco.log)::

    eco: core_clk at ss before the tree edits: 10268 sinks, 2.750 to 3.445 ns
    eco: 5 early core_clk branches given a weaker root
    eco: 5 extra core_clk levels removed
    eco: 12 core_clk drivers over 240 fF above late sinks split in two
    eco: 95 clock leaf buffers over 110 fF split in two
    eco: setup 0.10912959733653048, hold 0.0394621013702484, 0 slew and 0 load violations, 0 antenna nets

The weaker roots were the east-north-west-south and east-south-west-south taps (clkbuf_8), the
west-south-west-north and west-south-west-south taps (clkbuf_4) and the clusters' sorted gate (sdlclkp_2).
Repair resized 15 cells for setup and inserted 10 hold buffers; the second round read the same figures and kept
the first round's database.

``signoff run --only parasitics`` on this database passed (458 s, build/signoff/p14). scripts/clock_trees.tcl on
those parasitics, core_clk (insertion is the latest sink's arrival, skew latest minus earliest):

=============  ===============  =============  ========  ============================
Corner         Earliest (ns)    Latest (ns)    Skew      Run 13 (latest / skew)
=============  ===============  =============  ========  ============================
ss_100C_1v60   2.829            3.471          0.642     3.735 / 0.770
tt_025C_1v80   1.589            1.973          0.384     2.075 / 0.435
ff_n40C_1v95   1.069            1.317          0.247     1.382 / 0.279
=============  ===============  =============  ========  ============================

Insertion now meets 3.5 ns at every corner; skew at ss misses 0.6 ns by 0.042 ns. The latest sink at ss is
u_link7/record_stage[79] below the west-north-east-north tap (leaf 17), the earliest u_clusters/sorted[119] below
the clusters' sorted gate, which this attempt weakened. ro_clk reads 2.401 to 3.336 ns at ss; the rx_clk trees'
worst skew is 0.107 ns (rx_clk8) and their largest insertion 2.095 ns (rx_clk0). The harness estimate (skew
0.521 ns) was 0.12 ns better than the extracted result. The estimate gave the split and joined nets their old wire
capacitance in proportion; the difference was not traced net by net, so which nets it comes from is not known.

Other own scripts on this database: scan shift 16 of 16 chains pass; the floorplan check 19 of 20 (routed
utilization 48.67%, unchanged, fails); the hold-buffer report 1,716 buffers, 16,286.9 um2, 1.77% of 920,507 um2
of cell area (doc/hold_buffers.rst, regenerated at aaaf341), under 8%. ``make handoff`` rewrote the views
(Liberty check passes at 7,354 points), committed at aaaf341.

Clean rebuild
-------------

A new machine with an empty build folder ran ``make eco`` at aaaf341 (base flow at the Makefile's thread counts,
six, fourteen for routing and the ECO stage): 08:25 to 09:53 UTC. The ECO stage's first round printed the same
lines as above, to the last digit, and ``make views`` then wrote LEF, the three Liberty views and both SDC files
byte for byte equal to those committed in views/.

Sign-off
--------

A whole ``signoff run signoff/octant_concentrator.toml --record`` on the clean rebuild (build/signoff/run15,
fourteen jobs, 14:19 to about 15:00 UTC) ended::

    SIGNOFF PASS octant_concentrator: 30 passed; not applicable: frozen, levels, faults, record

with setup slack +0.109 ns and hold slack +0.039 ns (its figures line), 165.8 mW, cell area 936,104 um2 and
4.27 m of wire; runs/signoff.csv is that run's record. Every check passed, rebuilt (7 of 7) among them, so the
committed views equal the rebuilt ones.

Not run
-------

No ``--release`` run was made on this database. On the clean rebuild, ``make clock-trees`` (on build/signoff/run15's
parasitics) and ``make check-floorplan`` on the ECO database were run again and printed the figures above (core_clk
2.829 / 3.471 / 0.642 ns at ss, MISS; 19 of 20 floorplan checks, utilization 48.67% FAIL; 16 of 16 chains);
scan shift, the four-state reset simulation and the hold-buffer report were not run again there.
The layout picture in runs/ is still run 13's.
Next
----

Skew at ss is 0.042 ns over after five attempts, and stays in signoff/pending. The late side is now a spread of
taps (west-north-east-north, the u_tracks octet and pair branches) rather than one branch, so a further step
would move the early side: the clusters' sorted gate is the earliest branch after its weakening, and the extracted
wiring of the new clock nets should be read before any rule is set again, since the harness estimate was 0.12 ns
too optimistic.
