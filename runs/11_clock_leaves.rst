Clock leaves, gate arms and long wires
======================================

Flow run of commit fef76a2 and later (frozen RTL 3bfc859), in build/run11. Synthesis, floorplan and placement are
run 09's (their stage stamps are equal); the clock tree stage and everything after it are new. The clock tree
stage ran at six threads, global routing at six and detailed routing at fourteen (ROUTE_CORES in the Makefile,
written while this run's global routing was under way).

Run 10's open items at the clock tree, each traced in scripts/clock_trees.tcl on run 10's databases and in a
full clock path report at ss from run 10's sign-off parasitics:

========================================= ==================================================================
Cause (run 10)                            Change (flow/scripts/clock_leaves.tcl unless named)
========================================= ==================================================================
registers left on upper-level buffers      each moves to the nearest leaf buffer of its tree
beside 8 to 12 clock buffers (377 ps at
tt, and the earliest core_clk sinks)
one core_clk tap and the small gated      a buffer below each tap or gate that has fewer levels than most
trees a level shallower than the rest      taps (12 buffers)
(0.3 to 0.5 ns early at ss)
both clock pins of an SRAM on one buffer   each SRAM clock pin of a shared net gets a driver of its own
(258 fF, 416 ps at tt)                     beside it, at the same level
leaf buffers of 30 registers at up to      a clkbuf_16 leaf over 125 fF on the placement estimate is split
190 fF (200 ps at tt)                      in two on the same input net (15 leaves)
gate arms of clkinv_8 at 464 fF (787 ps,   clock_trunk.tcl: clkinv_16 gate arms on a root inverter of their
0.89 ns at ss), all eleven arms on one     own
root inverter (511 fF)
scan_out wires of 1.6 and 1.9 mm after     repair_design_wire.tcl: repair_design with a 1,000 um wire bound,
their last repeater (1.29 ns at ss)        after the tree and after global routing
pins at 1.018 ns after the antenna         a 50% slew margin in the repair after global routing (30% before)
diodes were added
========================================= ==================================================================

Leaf clusters of 20 and of 15 registers (in place of 30) were tried first, at the clock tree stage only. Both
gave the largest tap (783 registers) a fourth level and moved the latest core_clk sink at ss from 3.740 to 3.867
and 3.960 ns, so the clusters stay at 30 and the slew is met by the split.

Clock tree stage, scripts/clock_trees.tcl with ESTIMATE=placement (the flow's placement estimate of the wires,
not sign-off's extraction), against run 10's tree stage read the same way:

=========================  ================  ================
core_clk                   run 10            run 11
=========================  ================  ================
ss min / max / skew (ns)   2.703 / 3.740 /   3.019 / 3.759 /
                           1.037             0.741
tt min / max / skew (ns)   1.576 / 2.164 /   1.719 / 2.191 /
                           0.588             0.472
ff min / max / skew (ns)   1.121 / 1.523 /   1.203 / 1.536 /
                           0.403             0.333
clock pins over 150 ps     305 on 28         none
at tt                      drivers
=========================  ================  ================

Every core_clk sink is now seven cells from the pin (three below its tap or gate). The latest sinks at every
corner stay under the west-north-east-north tap, the largest, whose upper levels drive about 320 fF. The
insertion target of 3.5 ns at ss is not reached by this change, and the skew at ss stays over 0.6 ns on the
estimate.

Repair after the tree: 1,508 hold buffers (shift paths included; run 10: 1,390).

Global routing (six threads): no overflow (23.68% of the met1 to met4 resources, as in run 10). The repair with
the wire bound and the 50% slew margin resized 3,854 cells and inserted 1,225 buffers on 1,113 nets (run 10:
850 and 210), which took 28 minutes and left setup at -0.653 ns on the flow's global-route estimate; the timing
repair after it reached -0.024 ns at u_voter/state[0] with two endpoints open (run 10: +0.002 ns) and inserted 198
hold buffers (run 10: 81). Antenna repair at global routing inserted 6,008 diodes in five rounds. Detailed
routing was started from this database, since run 10's sign-off read setup 0.11 ns better than the flow's
global-route estimate.
