Release notes
=============

Each release of ``octant_concentrator`` is a commit of this repository whose layout passed
``signoff run --release``. Releases 1.0 to 1.2 lay out the frozen RTL of commit 3bfc859.

=======  =======  ===  ==============================================================
Release  Commit   Run  Database
=======  =======  ===  ==============================================================
1.2      b4a1e32  17   built by ``make views`` from a clean checkout of 6762885
1.1      c9b6fce  15   base flow and first ECO round at 25b5170, second round at b340a81
1.0      591efe3  13   base flow at a5d01f2, ECO stage at bd7899f
=======  =======  ===  ==============================================================

After release 1.3
-----------------

The RTL now carries the history-full bit of release 1.3 and the framing repairs (commits 34cb7bf to 5994b95), and
the block is laid out from it, so release 1.3's ECO files lie in eco/release13 outside the build. Runs 19 and 20
laid out earlier states of it (runs/19_framing_repair.rst, runs/20_late_link_mend.rst), and neither is signed off:
run 19 failed clock-pin slew at tt and slew at ss, and run 20 failed hold at ff_n40C_1v95 by 0.001 ns on one scan
path. Since run 20 the framing voter leaves out the side of a target wait beyond the skew by each link's arrival,
and an aligned link keeps its record when a tag bit of the next one is corrupt (design review, F10 to F14). Run 21
laid out an earlier state of that RTL and was stopped. Run 22 laid out 5994b95 (runs/22_head_layout.rst) and is not
signed off, because one SRAM address pin was over its slew limit at ss. Run 23 lays out the same RTL with an ECO
step that buffers such pins halfway along their net (d759320, runs/23_slew_repair.rst); its whole sign-off run
ended in SIGNOFF PASS and wrote runs/signoff.csv, and views/ holds its views. It misses two of the project's own
targets, core_clk insertion at ss (3.521 ns against 3.5 ns) and utilization (48.61%). Run 24 lays out the RTL of
55e3868, whose link front ends hold link_active in a register of their own and whose voter counts links with a
balanced adder tree, with an ECO stage that gives lightly loaded cells with slack to spare a smaller master in its
first round, splits late core_clk tree buffers in its second and resizes for setup before its last routing (e569b63, 7cd0a20 and ac516ec, runs/24_three_targets.rst). Its whole sign-off run ended in SIGNOFF PASS and wrote runs/signoff.csv, and the project's own scripts meet every target on it, core_clk insertion (3.378 ns at ss) and utilization (47.81%) included; views/ holds its views.
No ``--release`` run has been made while the placed WNS item is pending (-1.68 ns on run 24's placement), and no
release has been made since 1.2.

Release 1.3
-----------

Release 1.3 gives status word 3 bit 30 a meaning: history full, 1 once the count of framed crossings written since
the voter's last start has reached 64 (doc/interface.rst, Readout buffer and records). Release 1.2 reads 0 there.
The change is a functional ECO on release 1.2's routed database, run 18 (runs/18_history_full_eco.rst). The frozen
RTL, bench, constraints and flow are release 1.2's, so ``make`` still rebuilds release 1.2's database; eco/ holds
the patches of the RTL, the reference model and the testbench, which ``make eco1-source`` applies to a copy, and
``make eco1`` runs the ECO stage on release 1.2's final database. The ECO's database was built from commit a12d113
on a clean rebuild of release 1.2 that repeated run 17 exactly. signoff/octant_concentrator_eco1.toml judges it
with the same limits, a frozen table against release 1.2's database and the ECO's own goals, and views/ holds its
views.

The cone is one new core_clk flop (u_config/u_status/word3_history_full, a scan flop on chain 12), five gates of
the new next-state logic of status_word[30], and written_count[6] of the accept queue carried to them. Two gates
of release 1.2's logic for that bit were swept. Only the new cells were placed, and only the 25 nets whose pins
changed or that crossed a new cell's pins were routed again; every other wire is held.

=============================  =======  ======  =============================================================
Frozen figure                  At most  Run 18  Note
=============================  =======  ======  =============================================================
cells_added                    40       6       the flop and five gates
cells_removed                  10       2       u_config/u_status/_349_ and _350_
cells_resized                  20       0
cells_moved                    0        0       every start cell locked during placement
nets_rerouted                  30       25      23 routed by the ECO stage and the two nets of the swept gates
=============================  =======  ======  =============================================================

The project's own scripts on run 18's database:

========================================  ======================  =============================================  =====
Item                                      Target                  Run 18                                         State
========================================  ======================  =============================================  =====
scan shift (make scan-shift)              every chain             16 of 16 chains, 12,972 flops (chain 12:       met
                                                                  2,052)
four-state reset (make reset-x-eco1)      3 control outputs       3 of 3 known after reset, patched RTL          met
core_clk tree (make clock-trees)          3.5 ns, 0.6 ns skew     ss 3.486 / 0.572, tt 1.991 / 0.349,            met
                                                                  ff 1.326 / 0.230 ns
rx_clk trees, every corner                3.0 ns, 0.5 ns skew     2.089 ns and 0.105 ns at worst (ss)            met
hold buffers (doc/hold_buffers.rst)       under 8% of cell area   1,717 buffers, 16,296.9 um2, 1.87%             met
utilization (make check-floorplan)        46% within 2 points     47.89%, 20 of 20 items                         met
========================================  ======================  =============================================  =====

The clock-tree figures were read on the hand-off's extraction of run 18 (build/handoff), which uses the same
OpenRCX rules as the sign-off's.

Known limits of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is not signed off. Its whole sign-off run (build/signoff/run18) failed the antenna check on one net
that the ECO added, eco1_net_1, from eco1_gate_1 (nor2_2, placed beside its inputs at x 922 um) to eco1_gate_0/A1
about 100 um east: its met3 side-area ratio is 460.9 against 400. The ECO stage checks no antenna rule on its new
wiring. A diode at that pin, or eco1_gate_1 placed beside its load, followed by the held route again, is the next
step; the miss stands in signoff/pending. Release 1.2's limits stand (below). The placed WNS of the trial netlist stays open in signoff/pending. The new
flop's scan path is covered by the scan shift simulation, and the mutants drawn on the patched RTL did not fall on
the ECO's new logic, so the bench's checks of bit 30 were shown to fail on a copy with the bit held at 0 and one
with it held at 1 instead. The ECO's held-wiring route leaves the router's own block check with four li1
minimum-step markers on held nets far from the ECO, which are in release 1.2's database too and which sign-off's
DRC passes. The tables of the integration notes that give clocks, port budgets and power are still run 15's.

Release 1.2
-----------

Release 1.2 is commit b4a1e32, the frozen RTL laid out by the flow of this repository as run 17
(runs/17_area_recovery.rst). It differs from release 1.1 only in the layout: the ECO stage's first round also
gives logic gates with over 1 ns of setup slack and under 35 fF of extracted load the smallest master of their
family (flow/scripts/eco_downsize.tcl), which brings routed utilization outside the keep-out to 47.89%, within the
target of 46% within 2 points. Its database was built by ``make views`` from a clean checkout of commit 6762885 in
an empty build folder. Its sign-off configuration, hand-off views and hold-buffer report are those of commit
851a2a4 (unchanged at b4a1e32). Run 17's whole ``signoff run --release`` on that database at 851a2a4
(build/signoff/release17) ended in (03:17 to 03:57 UTC, fourteen jobs, the record check passing 19 of 19 items):

    SIGNOFF PASS octant_concentrator: 31 passed; not applicable: frozen, levels, faults

The figures of this chapter are run 17's (build/signoff/run17 with ``--record`` at commit 69470c0, and
build/signoff/release17 with ``--release`` at commit 851a2a4, on the same database), unless a line names another
run. The release contains what release 1.1 contains (below), with the views, the hold-buffer report and
runs/signoff.csv of run 17; the tables of the integration notes are still run 15's and run 10's.

==========================================  ===================================================================
Item                                        Run 17
==========================================  ===================================================================
setup, mode func                            +0.032 ns at ss (u_link7/timeout_count[5] to u_voter/state[3])
hold, modes func and shift                  +0.041 ns at ff (u_clusters/pair_lists[282] to
                                            u_link8/record_stage[34] through the scan input)
setup, mode shift                           +7.107 ns at ss; scan_out hold +0.352 ns at ff
clock-pin slew at tt                        147.8 ps at worst, against 150 ps, no pin of 12,971 over
port-register skew at ss                    core_clk 0.192 ns, ro_clk 0.113 ns, scan_clk 0.429 ns
slew, capacitance, fanout, port buffers     no pin over a limit at any corner in either mode
antenna, routing, DRC, LVS                  clean (DRC without density, SRAMs as black boxes)
power, static IR drop                       164.2 mW on the workload at tt; 0.469% on VDD, 0.446% on VSS
bench, coverage, mutants                    24 of 24 items; 98.0% lines, 98.3% branches; 29 of 30, 18 of 20
cell area (sign-off's count)                889,426 um2 (run 15: 936,006)
die                                         2,928.36 by 2,091.68 um (6,125,192 um2), aspect 1.40
==========================================  ===================================================================

The project's own scripts on the same database, with the sign-off extraction of build/signoff/run17:

========================================  ======================  =============================================  =====
Item                                      Target                  Run 17                                         State
========================================  ======================  =============================================  =====
scan shift (make scan-shift)              every chain             16 of 16 chains, 12,971 flops                  met
four-state reset (make reset-x)           3 control outputs       3 of 3 known after reset                       met
core_clk tree (make clock-trees)          3.5 ns, 0.6 ns skew     ss 3.486 / 0.572, tt 1.991 / 0.349,            met
                                                                  ff 1.326 / 0.230 ns
rx_clk trees, every corner                3.0 ns, 0.5 ns skew     2.089 ns and 0.105 ns at worst (ss)            met
hold-buffer area (make hold-buffers)      under 8% of cell area   1.87% (16,296.9 of 873,473 um2)                met
floorplan and scan targets                every check             20 of 20 pass                                  met
routed utilization (check-floorplan)      46% within 2 points     47.89%                                         met
========================================  ======================  =============================================  =====

Known limits of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placed WNS of the trial netlist (-0.96 ns against -0.6 ns, run 08) stays open as in releases 1.0 and 1.1, in
signoff/pending. Several figures sit close to their bounds: routed utilization by 0.11 points, core_clk insertion
at ss by 0.014 ns, setup at ss by 0.032 ns and clock-pin slew at tt by 2.2 ps. What the sign-off leaves out or
estimates is as for release 1.0 (below); at the SRAM inputs the least hold slack at ff_n40C_1v95 is 0.142 ns in
run 17 (doc/hold_buffers.rst, SRAM estimates).

A rebuild from a clean checkout on another machine of the same kind did not repeat run 17. There the second ECO
round's early-branch step resized 15 core_clk cells instead of 16 and estimated core_clk at ss at 2.916 to
3.442 ns instead of 2.918 to 3.445 ns. The rebuilt Liberty views differed from the committed ones in 331 to 378
entries, and both SDC views named another reference register. Setup slack was +0.120 ns and hold slack +0.048 ns
there, against +0.032 and +0.041 ns in run 17. Earlier versions of the README said that a clean checkout rebuilds
the database byte for byte. That held on the machine that built it, and not across machines.

A second clean rebuild of b4a1e32, on a third machine of the same kind (runs/18_history_full_eco.rst), printed run
17's figures at every step, both ECO rounds included, and wrote views byte for byte equal to the committed ones.
So two machines of three repeat run 17 exactly. The one that did not parted in the first ECO round's detailed
routing; its logs were not at hand, so the cause was not found, and no flow change was made for it. Between
machines the figures can therefore move by the amounts above: a core_clk cell of the early-branch step, 2 to 3 ps
of core_clk insertion at ss, up to 0.09 ns of setup slack, and the reference register of the hand-off SDC.

How to rebuild release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout with the tools of the README and an empty build folder, ``make views`` builds the flow, the
two ECO rounds and the hand-off views (on this machine, fifteen cores, beside other runs at lower priority, 2 h 39
min), and ``make signoff`` then runs the whole sign-off and the own scripts.

Release 1.1
-----------

Release 1.1 is commit c9b6fce, the frozen RTL laid out by the flow of this repository as run 15
(runs/15_early_branches.rst). It differs from release 1.0 only in the layout: the ECO stage's first round mends
the late core_clk branches (run 14) and its second round slows the early ones by resizing
(flow/scripts/eco_early_branches.tcl), so that the core_clk tree meets 3.5 ns of insertion and 0.6 ns of skew at
every corner. Its sign-off configuration, hand-off views and hold-buffer report are those of commit b15c299
(unchanged at c9b6fce). Run 15's whole ``signoff run --release`` on that database (build/signoff/release15) ended
in:

    SIGNOFF PASS octant_concentrator: 31 passed; not applicable: frozen, levels, faults

The figures of this chapter are run 15's (build/signoff/run16 with ``--record`` at commit 0297ebf, and
build/signoff/release15 with ``--release`` at commit b15c299, on the same database), unless a line names another
run. The release contains what release 1.0 contains (below), with the views, the hold-buffer report, the
integration notes and runs/signoff.csv of run 15.

==========================================  ===================================================================
Item                                        Run 15
==========================================  ===================================================================
setup, mode func                            +0.129 ns at ss (u_history/write_step[1] to write_data[0][75])
hold, modes func and shift                  +0.053 ns at ff (u_history/write_data[0][83] to write_data[0][84])
setup, mode shift                           +7.134 ns at ss; scan_out hold +0.354 ns at ff
clock-pin slew at tt                        142.4 ps at worst, against 150 ps, no pin of 12,971 over
port-register skew at ss                    core_clk 0.191 ns, ro_clk 0.111 ns, scan_clk 0.422 ns
slew, capacitance, fanout, port buffers     no pin over a limit at any corner in either mode
antenna, routing, DRC, LVS                  clean (DRC without density, SRAMs as black boxes)
power, static IR drop                       165.7 mW on the workload at tt; 0.471% on VDD, 0.447% on VSS
bench, coverage, mutants                    24 of 24 items; 98.0% lines, 98.3% branches; 29 of 30, 18 of 20
die                                         2,928.36 by 2,091.68 um (6,125,192 um2), aspect 1.40
==========================================  ===================================================================

The project's own scripts on the same database, with the sign-off extraction of build/signoff/p15:

========================================  ======================  =============================================  =====
Item                                      Target                  Run 15                                         State
========================================  ======================  =============================================  =====
scan shift (make scan-shift)              every chain             16 of 16 chains, 12,971 flops                  met
four-state reset (make reset-x)           3 control outputs       3 of 3 known after reset                       met
core_clk tree (make clock-trees)          3.5 ns, 0.6 ns skew     ss 3.437 / 0.515, tt 1.951 / 0.314,            met
                                                                  ff 1.302 / 0.208 ns
rx_clk trees, every corner                3.0 ns, 0.5 ns skew     2.094 ns and 0.108 ns at worst (ss)            met
hold-buffer area (make hold-buffers)      under 8% of cell area   1.77% (16,286.9 of 920,336 um2)                met
floorplan and scan targets                every check             19 of 20 pass; utilization misses (below)      open
routed utilization (check-floorplan)      46% within 2 points     48.67%                                         open
========================================  ======================  =============================================  =====

Known limits of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release passes the sign-off command but is not signed off: one of the project's own scripts fails on the
same database (make check-floorplan, on routed utilization, 48.67% against 46% within 2 points). The clock trees,
hold buffers and repair after global routing add about 2.5 points after placement; the outline is fixed by the specification's die-area goal, and no change
aimed at the utilization has been made. The placed WNS of the trial netlist (-0.96 ns against -0.6 ns, run 08)
stays open as in release 1.0. Both stand in signoff/pending.

Run 15's database was built on one machine from an empty build folder, but across two commits (the base flow and
the ECO stage's first round at 25b5170's flow, the second round at b340a81), and it has not been rebuilt from a
clean checkout of the release commit, as release 1.0's and run 14's databases were. The first round repeated run
14's figures to the last digit there. Run 16 later rebuilt it on the same machine from a clean checkout of
22b7fcb, which differs from the release commit in run 15's record only, and ``make views`` wrote the committed
views byte for byte (runs/16_clean_rebuild.rst).

What the sign-off leaves out or estimates is as for release 1.0 (below); at the SRAM inputs the least hold slack at
ff_n40C_1v95 is 0.147 ns in run 15 (doc/hold_buffers.rst, SRAM estimates).

How to rebuild release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout with the tools of the README and an empty build folder, ``make views`` builds the flow, the
two ECO rounds and the hand-off views (on this machine, fifteen cores, the flow to the end of the first ECO round
took 86 minutes and the second round 32), and ``make signoff`` then runs the whole sign-off and the own scripts.

Release 1.0
-----------

Release 1.0 is commit 591efe3, the frozen RTL laid out by the flow of this repository as run 13
(runs/13_release.rst). Its database is the ECO variant that ``make final`` and ``make eco`` build; its sign-off
configuration, hand-off views and hold-buffer report are those of commit 1a3890e. Run 13's whole ``signoff run
--release`` on that database ended in:

    SIGNOFF PASS octant_concentrator: 31 passed; not applicable: frozen, levels, faults

The figures of this chapter are run 13's (build/signoff/run13, with ``--record``, and build/signoff/release13,
with ``--release``, on the same database, both at commit 1a3890e), unless a line names another run.

What the release contains
-------------------------

Committed, and rebuilt by ``make`` from committed files:

- the specification (doc/spec.rst and its chapters), the interface (doc/interface.rst), the reference model
  (doc/model.rst) and the protocol models (doc/models.rst),
- the RTL (rtl/), frozen at commit 3bfc859 (doc/spec.rst, RTL freeze), with LINK_FIFO_DEPTH 6,
- the testbench and unit tests (tb/, tests/), nine bench runs with 98.0% line and 98.3% branch coverage,
- the constraints of both modes (constraints/func.sdc, constraints/shift.sdc) with the proofs of their
  exceptions (doc/spec.rst, Timing exceptions),
- the flow (flow/, Makefile): synthesis, floorplan, scan insertion, placement, the core_clk trunk and the scan_clk
  tree, the clock tree, routing, the ECO stage, GDS,
- the hand-off text views (views/: LEF, Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the standalone SDC
  of modes func and shift), which sign-off's rebuilt check compares with the views ``make views`` writes,
- the hold-buffer report (doc/hold_buffers.rst, generated by scripts/hold_buffers.py),
- the integration notes (doc/integration.rst) and the description of the views (doc/views.rst).

Built and not committed: the GDS, the final netlist and the SPEF of each corner. ``make views`` writes them to
build/handoff with a manifest of SHA-256 checksums (manifest.sha256), beside copies of the committed text views.

Sign-off
--------

Both whole runs passed every check that applies: lock, rebuilt, design, size, structure, placement, LVS, DRC,
bench, coverage, antenna, equivalence, crossings, grid, gate-level simulation, macros, power, parasitics,
electrical, slack, corners, the RTL comparison, IR drop, exceptions, clocks, SDC, constrained, routing, mutants,
goals, and in the release run the record (frozen, levels and faults have nothing to judge). Main figures:

==========================================  ===================================================================
Item                                        Run 13
==========================================  ===================================================================
setup, mode func                            +0.123 ns at ss (u_voter/link_masked[5] to u_voter/state[3])
hold, mode func                             +0.028 ns at ff (u_tracks/quad_partial[1] to octet_best[1])
setup and hold, mode shift                  +7.117 ns at ss, +0.045 ns at ff
clock-pin slew at tt                        140.3 ps at worst, against 150 ps, no pin of 12,971 over
port-register skew at ss                    core_clk 0.224 ns, ro_clk 0.113 ns, scan_clk 0.545 ns
slew, capacitance, fanout, port buffers     no pin over a limit at any corner in either mode
antenna, routing, DRC, LVS                  clean (DRC without density, SRAMs as black boxes)
power, static IR drop                       165.7 mW on the workload at tt; 0.471% on VDD, 0.447% on VSS
bench, coverage, mutants                    24 of 24 items; 98.0% lines, 98.3% branches; 29 of 30, 18 of 20
die                                         2,928.36 by 2,091.68 um (6,125,192 um2), aspect 1.40
==========================================  ===================================================================

The project's own scripts on the same database, with the sign-off extraction (build/signoff/p13):

========================================  ======================  =============================================  =====
Item                                      Target                  Run 13                                         State
========================================  ======================  =============================================  =====
scan shift (make scan-shift)              every chain             16 of 16 chains, 12,971 flops                  met
four-state reset (make reset-x)           3 control outputs       3 of 3 known after reset                       met
core_clk tree at ss (make clock-trees)    3.5 ns, 0.6 ns skew     3.735 ns insertion, 0.770 ns skew               open
core_clk tree at tt and ff                3.5 ns, 0.6 ns skew     2.075 / 0.435 ns and 1.382 / 0.279 ns          met
rx_clk trees, every corner                3.0 ns, 0.5 ns skew     2.094 ns and 0.107 ns at worst (ss)            met
hold-buffer area (make hold-buffers)      under 8% of cell area   1.76% (16,236.8 of 920,309 um2)                met
floorplan and scan targets                every check             19 of 20 pass; utilization misses (below)      open
routed utilization (check-floorplan)      46% within 2 points     48.67%                                         open
========================================  ======================  =============================================  =====

Known limits
------------

The release passes the sign-off command but is not signed off: the block counts as signed off only when the
project's own scripts pass on the same database as well, and two of them fail (make clock-trees on core_clk at
ss, make check-floorplan on routed utilization). Targets of the requirements that this release misses. Each stands in signoff/pending with its figure, and each was
missed by at least three different attempts (the runs named):

- core_clk insertion and skew at ss_100C_1v60: 3.735 ns and 0.770 ns against 3.5 and 0.6 ns. Met at tt and ff.
  The stock tree (run 06), the hand-planned trunk (runs 08 and 09), taps at their registers' centroid with equal
  stage counts (run 10) and split leaves with a gate root (run 11) missed it; the clock mux at the root and the
  trunk's arms take about 2 ns before the taps. A top level balances against the mean arrival (3.284 ns at ss),
  which the port budgets count from.
- Routed utilization outside the keep-out: 48.67% against 46% within 2 points (46.1% after placement). The
  clock trees, the hold buffers and the repair after global routing add about 2.5 points; the outline is fixed
  by the specification's die-area goal and cannot grow.
- Placed WNS with ideal clocks: -0.96 ns against the trial netlist's -0.6 ns (run 08; placement unchanged since).
  The flow's repair closes it after the tree, and setup passes at sign-off.

What the sign-off leaves out or estimates, as its notes in run 13 say:

- The SRAMs have a typical Liberty view only. Every path that touches an SRAM pin, the macro-pin hold at
  ff_n40C_1v95 and the readout buffer's two clocks are estimates with a 10% cell-delay derate on the macros
  (doc/hold_buffers.rst, SRAM estimates); so are the SRAMs' share of power and of IR drop.
- DRC and LVS treat the SRAM macros as black boxes (the kit's layouts), and DRC does not check density.
- Equivalence and the RTL comparison hold scan_en and test_mode at 0, and do not compare scan_out; scan shift
  is checked by the project's own simulation through every chain (``make scan-shift``). No capture cycle is
  timed, since neither mode holds test_mode at 1 with scan_en at 0.
- The RTL comparison rests 308 of 40,152 compare points on 20,000 random cycles rather than a proof.
- Power comes from a simulation without cell delays, so glitch power is left out; IR drop is static, with ideal
  supplies at the 152 strap ends of each net that signoff/power_sources.toml lists.
- Crossings are checked for structure only (Gray coding, pulse widths and data stability are left to the bench),
  and not inside the SRAMs.
- One of 30 mutants (22, an inverted pin of a link clock mux) and two of 20 control mutants (103 and 108)
  survive the bench; doc/design_review.rst, Mutant survivors, gives the reasons.

How to rebuild
--------------

From a clean checkout with the tools of the README, and an empty build folder:

    make final        # about 2 h 35 min: synthesis to GDS
    make eco          # about 75 min: the ECO stage, whose results are the final ones
    make views        # the hand-off views and their manifest in build/handoff
    make signoff      # a whole signoff run and the project's own scripts

Each stage runs at a fixed thread count (six, and fourteen for detailed routing and the ECO stage), so a rebuild
on the same machine repeats the database (on another machine it may not, see Known limits of release 1.2). A fresh
clone with an empty build folder rebuilt every database, netlist and text view of run 13 byte for byte (the GDS
and SPEF files differ only in the dates written into them), and its ``make signoff`` ended in SIGNOFF PASS with
run 13's figures; ``make signoff`` exits with an error while the own misses above stand (runs/13_release.rst,
Clean rebuild).
