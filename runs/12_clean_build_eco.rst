Clean build with the ECO stage
==============================

Flow run of commit a5d01f2 (frozen RTL 3bfc859) on a new machine, from an empty build folder, by ``make final``
and ``make eco`` in build/flow. Every stage ran at the Makefile's pinned thread counts: six for synthesis to
global routing, fourteen for detailed routing (ROUTE_CORES) and for the ECO stage (ECO_CORES).

The base flow repeats run 11
----------------------------

The flow's files up to routing are those of run 11 (fef76a2); only the ECO stage, the Makefile's ECO and
hand-off targets and the sign-off configuration's database paths changed since. The clean build repeated run 11
at every stage where a count was read: 1,508 hold buffers after the tree, 198 after global routing, 6,008
diodes in five rounds at global routing, 140 and 21 in the two rounds after detailed routing with one net left
over the rule, and the ECO stage's own extraction of 5_route.odb read setup -0.030 ns and hold +0.014 ns, as on
run 11's database. Stage times (elapsed): synthesis 3 minutes, global placement 33, the clock tree 5, global
routing with its repair and antenna rounds 43, detailed routing with its antenna rounds 59, finishing and GDS
under 1; 2 hours 34 minutes from an empty folder to 6_final.gds.

Changes to the ECO stage
------------------------

Each from an ECO trial on run 11's routed database in an earlier session, in folders outside the flow's and not
kept (their figures are those trials' own extraction, as below):

========================================= ==================================================================
Cause                                     Change (flow/scripts/eco.tcl, Makefile)
========================================= ==================================================================
a first round that resized, cloned and    setup is repaired by resizing only in every round: a resized
buffered read setup +0.128 ns before      cell keeps its extracted wires, a clone's new net has none until
routing and -0.037 ns after; the two      it is routed, so the repair read its own work 0.165 ns too well
clones' new nets were unextracted
one clock leaf, 114 fF at tt, kept        antenna diodes on a leaf count as load but no longer keep it
whole because two antenna diodes hung     whole (3b47b6b)
on its net: 153.5 ps on 6 clock pins at
tt after a second round (sizing only)
that ended at setup +0.114 ns
a second round routes the block again     the second round first reads setup, hold, slew, load and the
(about 80 minutes) even when there is     antenna check on the first round's extracted wiring, and keeps
nothing left to repair                    that database when all are met
routing only the touched nets stopped     kept: every wire goes and detailed routing follows the kept
on DRT-1010 on 116 untouched nets         guides
========================================= ==================================================================

The stage's results (flow variant eco) are now the final ones: sign-off's configuration, ``make views`` and
the own scripts read build/flow/results/sky130hd/octant_concentrator/eco, so that ``make`` builds the signed
database from committed files with no copying by hand.

ECO stage
---------

Round 1 (68 minutes) on 5_route.odb, own extraction with the OpenRCX rules of sign-off (maximum RC at ss,
minimum at ff):

- before: setup -0.030 ns, hold +0.014 ns;
- 95 clock leaf buffers over 110 fF on the extracted ss load split in two (run 11's trial: 93, with the leaves
  that carried diodes left whole);
- repair_design: 1 cell resized for 3 slew violations; setup: 12 endpoints, 11 cells sized up, -0.088 to
  +0.122 ns (worst endpoint u_voter/state[3]); hold: 5 buffers, +0.031 ns;
- legalization of the 111 new and resized cells alone: 769.6 um in all, 26.7 um at most;
- detailed routing of the whole block on the kept guides, then two antenna rounds (26 nets, 51 diodes; 1 net,
  1 diode) and none left on the flow's check;
- after: setup +0.123 ns, hold +0.028 ns, no slew, load or antenna violation.

Round 2 (7 minutes) read the same figures on round 1's database and kept it::

    [INFO FLW-0733] eco: setup 0.1225757308126533, hold 0.027531977477126907, 0 slew and 0 load violations, 0 antenna nets
    [INFO FLW-0734] eco: nothing to repair; the database is kept as it is

Own scripts on run 12's final database, with sign-off's parasitics (``signoff run --only parasitics``, the
same extraction as the whole run):

=================================  ======================  ======================
Item                               run 11                  run 12
=================================  ======================  ======================
core_clk ss min / max / skew (ns)  2.946 / 3.642 / 0.695   2.965 / 3.735 / 0.770
core_clk tt min / max / skew (ns)  1.643 / 2.052 / 0.410   1.640 / 2.075 / 0.435
core_clk ff min / max / skew (ns)  1.104 / 1.381 / 0.277   1.103 / 1.382 / 0.279
rx_clk at ss, worst skew /         0.114 / 2.090           0.107 / 2.094
insertion (ns)
hold buffers                       1,706, 16,186.8 um2     1,711, 16,236.8 um2
                                   (1.76%)                 (1.76%)
routed utilization                 48.62%                  48.67%
scan shift                         16 of 16 chains         16 of 16 chains
four-state reset                   3 of 3 outputs known    3 of 3 outputs known
=================================  ======================  ======================

The latest core_clk sinks at every corner are now under the u_tracks octet gate (u_tracks/tail_list[107] at
3.735 ns at ss), whose upper buffer drives 370.8 fF; the ECO stage's split and the full reroute moved the
latest sink 0.09 ns later than in run 11 and the earliest ones 0.02 ns later, so the skew at ss grew by 0.075 ns.
The split serves the clock-pin slew and does nothing for insertion, which stays open after four attempts at the
tree (signoff/pending).

Sign-off
--------

A first whole ``signoff run`` (-j 13, --out build/signoff/full, views of this database committed beside it) was
stopped 35 minutes in. Its lock, rebuilt, design, size, structure, equiv, crossings, placement, grid, bench and
coverage checks passed; antenna failed only on the pending row of run 11 (its nets item passed)::

    FAIL  antenna      1 of 2 items passed, 1868 s
            fail pending/nets: nothing fails under the pending row octant_concentrator:antenna:nets: remove the row

The command reads signoff/pending when it starts, so the rows of run 11's antenna, setup and clock-pin slew
misses were taken out (on the ECO stage's extraction setup, hold and the antenna check pass, and a read of the
register clock pins at tt on sign-off's parasitics gave at most 140.3 ps, at u_history/u_bank1/read_data[9]), and
a second whole run was started at -j 15 (--out build/signoff/run12, --record).

The second whole run (build/signoff/run12, 70 minutes, runs/signoff.csv written with --record)::

    PASS  lock, rebuilt, design, size, structure, equiv, crossings, placement, antenna, bench, coverage, grid,
          parasitics, electrical, corners, slack, exceptions, clocks, sdc, constrained, macros, lvs, mutants, rtl,
          gatesim, power (165.7 mW), ir, goals
    FAIL  routing      5 of 7 items passed
            fail rules/Metal_Spacing/met1: 2 ... net5344 at 962.290 1271.770 um, net5344 at 962.290 1271.785 um
            fail rules/Min_Area/met3: 1204 ... clknet_0_core_trunk_east_north_east_north_clock at 2353.923
                 1388.220 um, ... and 1201 more
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          3 of 5 items passed
            fail rule/m1.2: 1 of 'm1.2 : min. m1 spacing : 0.14um' at (962.29, 1271.68)
            fail rule/m3.6: 1204 of 'm3.6 : min. m3 area : 0.240um2' at (2656.60, 2034.90) ... and 1201 more
    SIGNOFF FAIL octant_concentrator (not signed off): 28 passed; failed: routing, drc; not applicable: frozen,
    levels, faults, record

Figures of that run: setup +0.1226 ns at ss (u_voter/link_masked[5] to u_voter/state[3], the path that the
first ECO trial on run 11 had left at -0.037 ns), hold +0.0275 ns; clock-pin slew at tt 140.29 ps at most, at
u_history/u_bank1/read_data[9], no pin of 12,971 over 150 ps, in both modes; port-register skew at ss 0.224 ns
for core_clk, 0.113 ns for ro_clk, 0.066 ns at most for the rx clocks and 0.545 ns for scan_clk; no antenna
violation; no pin over a slew, load or fanout limit; static IR drop 0.471% on VDD and 0.447% on VSS; 165.7 mW on
the workload. Sign-off's setup and hold equal the ECO stage's own extraction to the picosecond.

Cause of the routing and DRC misses: eco.tcl extracted the routed block ("extract after") and only then wrote
its database, and extraction drops the router's patches, which is what sign-off's note says. Run 11's database,
written by the flow before any extraction, passed both checks. Round 2 kept the database through write_db
after its own extraction too. eco.tcl now writes the database before the extraction and copies the input file
when a round keeps it (commit bd7899f). The met1 spacing fault on net5344 has not been traced; it may belong to
the same lost patches. The ECO stage was run again (``make eco`` at bd7899f, 14 threads, 70 minutes with the final report and GDS).
It repeated round 1 to the same figures (95 leaves split, setup +0.123 ns and hold +0.028 ns on its own
extraction, no antenna violation) and round 2 kept the result by copying the file. Sign-off's routing check alone
on that database (``signoff run --only routing``, --out build/signoff/routing_fix, 578 s)::

    FAIL  routing      6 of 8 items passed, 578 s
            fail pending/rules/Min_Area/met3: nothing fails under the pending row ...: remove the row
            fail pending/rules/Metal_Spacing/met1: nothing fails under the pending row ...: remove the row

Both routing faults are gone, the met1 spacing fault as well, and the note on missing patches no longer appears;
the two routing rows were then taken out of signoff/pending. The DRC deck and the other checks have not been run
on this database, so its DRC rows stay.

Next: the rebuilt database through a whole run, with the DRC rows taken out first if a DRC run alone shows them
gone (signoff reads signoff/pending when it starts, and a row under which nothing fails fails its check), the
views and the hold-buffer report made again from it; then the release run.

