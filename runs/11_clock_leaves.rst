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

Detailed routing (14 threads) reached 0 violations in 41 minutes; its two antenna rounds inserted 140 and 21
diodes and left one net over the rule on the flow's check. The whole routing step took 67 minutes (run 10 at six
threads: 120 minutes with five rounds).

Sign-off (``signoff run`` in full with --record, -j 14, build/signoff/run11, -D build=build/run11, views of
4f364d2 made from this database)::

    PASS  lock, rebuilt, design, size, structure, equiv, crossings, grid, placement, parasitics, corners, bench,
          macros, power (163 mW), sdc, constrained, exceptions, coverage, routing, lvs, ir, gatesim, rtl, mutants
    FAIL  antenna      1 net: u_clusters/u_delay/net6998 on met2 at g_assembly[4].held[0]/D, ratio 450.42 (at
                       most 400)
    FAIL  electrical   only run 10's pending rows: slew at ss now passes (run 10: 17 pins, 1.293 ns)
    FAIL  slack        setup/func/ss_100C_1v60: -0.0234 ns, 1 of 31,692 endpoints,
                       u_history/write_step[1] to u_history/write_data[0][148]
    OPEN  clocks       slew at tt: 156.17 ps on 17 of 12,971 pins (run 10: 377.3 ps on 248),
                       worst u_history/u_bank1/read_data[9]

Own scripts on this database, with sign-off's parasitics:

=================================  ======================  ======================
Item                               run 10                  run 11
=================================  ======================  ======================
core_clk ss min / max / skew (ns)  2.641 / 3.627 / 0.986   2.946 / 3.642 / 0.695
core_clk tt min / max / skew (ns)  1.497 / 2.045 / 0.548   1.643 / 2.052 / 0.410
core_clk ff min / max / skew (ns)  1.019 / 1.373 / 0.354   1.104 / 1.381 / 0.277
clock pins over 150 ps at tt       260 on 27 drivers       17 on 3 drivers
hold buffers                       1,471, 14,582 um2       1,706, 16,186.8 um2
                                   (1.64%)                 (1.76%)
routed utilization                 48.21%                  48.62%
scan shift                         16 of 16 chains         16 of 16 chains
=================================  ======================  ======================

What the reports show:

- The setup miss runs through a daisy chain of fifteen buf_4 and buf_6 repeaters (wire4954 to wire4971, about
  5.5 ns) that the repair with the 1,000 um wire bound built along a long, many-load net of the history write
  decode. Run 10's repair, without the bound, had met this path. The bound served its purpose (no scan_out pin
  over the slew limit) but it is too blunt for many-load nets: it belongs on the port nets only, or needs a
  longer bound.
- The clock mux (mux2_4) now drives both root inverters, 83.8 fF in place of 42 fF, and takes 0.58 ns at ss in
  place of 0.42. That ate most of what the separate gate root gained for the ungated branches, so the latest
  core_clk sink at ss moved little (3.627 to 3.642 ns) while the skew fell from 0.986 to 0.695 ns.
- The three leaf drivers over the clock-pin slew at tt drive 119 to 138 fF, mostly wire: the split's threshold of
  125 fF on the placement estimate missed them, and one of them drives only two pins, which the split leaves
  alone.
- The antenna net remained after the second round of repair after detailed routing; run 10's third to fifth
  rounds each inserted one diode.
- The hold buffers rose by 235 (1.76% of the cell area), 153 of them on the rx_data ports (364 to 517): the
  timing repair after global routing met new hold misses at the link writers' input_word registers (up to
  -0.34 ns) once the wire bound had put repeaters on the rx_data input nets. The routed utilization rose by
  0.41 points, mostly the 1,225 repair buffers after global routing.

ECO stage on run 11 (flow/scripts/eco.tcl of 803e570, 14 threads, run outside the flow's folders on 5_route.odb).
Its own extraction read setup -0.030 ns and hold +0.014 ns before the edits. It split 93 clock leaves over 110 fF
on the extracted load, repaired setup to +0.053 ns (9 cells resized) and hold with 13 buffers, locked the
unchanged cells after the repair (the first try had locked them before it, and an in-place resize then
overlapped its neighbours: DPL-0033), and routed the whole block again: global routing with the antenna margin
inserted 1,811 more diodes, detailed routing and its two antenna rounds (69 and 2 diodes) ended with no antenna
violation on the flow's check. On its own extraction after routing, setup read -0.040 ns and hold +0.043 ns: the
new wiring took back more than the repair's 0.05 ns margin, so a repair before a full reroute does not close
setup. The database was not put through sign-off, and its slew and clock-pin figures
were not read. Next for this stage: a repair round on the rerouted database whose new cells are routed with the
rest of the wiring kept, which needs the DRT-1010 cause found, or a larger setup margin ahead of the reroute.

Next for the flow, from this run's reports: the wire bound on port nets only, three antenna rounds after
detailed routing, the leaf split on the estimate at about 110 fF and for two loads, and the clock mux driving
one root again (a clkbuf_16 beside it for the gate root, or the gate root fed from the root inverter's input net
at the core center).
