Runs
====

One row per run that decided something. Timing is setup at ss_100C_1v60 in mode func, read by OpenSTA on the
database of the stage reached, with the flow's estimated parasitics before routing.

=== ================================ ============= ========== ========== ======= ========== ======= ===============
Run Change                           Stage         WNS (ns)   TNS (ns)   Hold    Overflow   DRC     Cells (area)
=== ================================ ============= ========== ========== ======= ========== ======= ===============
01  first synthesis, depth 8 then 6  synthesis     not timed  not timed  -       -          -       51,508 (0.696 mm2)
02  first placement                  placement     -2.88      -4,108     not run -          -       56,333 (0.840 mm2)
03  prefix-tree compare              placement     -2.48      -281       not run -          -       not counted
04  multicycle banks, link fill      placement     -1.75      -5.62      not run -          -       56,874 (0.840 mm2)
04  (continued)                      clock tree    -0.113     -0.4       flow    -          -       not counted
04  (continued)                      global route  -0.049     -0.0       flow    0          -       not counted    
05  scratch route, own scripts       detailed rte  not read   not read   see rec not read   -       903,435 um2
06  first route, stock tree          clock tree    -0.201     -1.8       flow    -          -       not counted
06  (continued)                      global route  -0.026     -0.1       flow    0          -       not counted
06  (continued)                      signoff       -0.020     -0.038     see rec 0          see rec 48.57% util
07  majority target (stopped)        clock tree    -1.170     -115.9     flow    -          -       not counted
08  T1 start fix, core_clk trunk     placement     -0.96      -17.62     not run -          -       55,266 (0.834 mm2)
08  (continued)                      clock tree    +0.002     0.0        flow    -          -       not counted
08  (continued)                      global route  +0.001     0.0        flow    0          -       not counted
09  frozen RTL, fixed trunk          clock tree    +0.003     0.0        flow    -          -       not counted
09  (continued)                      global route  +0.002     0.0        flow    0          -       not counted
09  (continued)                      signoff       -0.164     -0.22      see rec 0          0       47.73% util
10  read registers, scan_clk tree    clock tree    +0.004     0.0        flow    -          -       not counted
10  (continued)                      global route  +0.002     0.0        flow    0          -       not counted
10  (continued)                      signoff       +0.111     0.0        +0.057  0          0       908,440 um2
11  clock leaves, gate root, wires   clock tree    +0.006     0.0        flow    -          -       not counted
11  (continued)                      global route  -0.024     -0.0       flow    0          -       not counted
11  (continued)                      signoff       -0.023     -0.023     +0.051  0          0       933,265 um2
12  clean build of a5d01f2, ECO      ECO (own ext) +0.123     0.0        +0.028  -          0       920,309 um2
12  (continued)                      signoff       +0.123     0.0        +0.028  0          1,205   935,876 um2
13  ECO write before extraction      signoff       +0.123     0.0        +0.028  0          0       935,876 um2
14  late core_clk branches (ECO)     ECO (own ext) +0.109     0.0        +0.039  -          0       920,507 um2
14  (continued, clean rebuild)       signoff       +0.109     0.0        +0.039  0          0       936,104 um2
15  early core_clk branches (ECO)    ECO (own ext) +0.129     0.0        +0.053  -          0       920,336 um2
15  (continued)                      signoff       +0.129     0.0        +0.053  0          0       936,010 um2
16  clean rebuild of 22b7fcb         ECO (own ext) +0.129     0.0        +0.053  -          0       920,336 um2
17  area recovery (ECO downsizing)   ECO (own ext) +0.032     0.0        +0.041  -          0       873,473 um2
17  (continued, clean build)         signoff       +0.032     0.0        +0.041  0          0       889,426 um2
18  b4a1e32 rebuilt, history ECO     ECO (frozen)  see rec    see rec    see rec -          0       +6 -2 cells
19  framing repair (2412c53)         clock tree    -0.061     -0.2       flow    -          -       not counted
19  (continued)                      global route  +0.001     0.0        flow    0          -       not counted
19  (continued)                      ECO (own ext) +0.044     0.0        +0.042  -          0       not counted
19  (continued)                      signoff       +0.044     0.0        +0.053  0          0       893,596 um2
20  late-link mend (b41917e)         clock tree    +0.011     0.0        flow    -          -       not counted
20  (continued)                      global route  -0.009     -0.0       flow    0          -       not counted
20  (continued)                      ECO (own ext) +0.107     0.0        +0.014  -          0       not counted
20  (continued)                      signoff       +0.078     0.0        -0.001  0          0       894,642 um2
21  leave-out by arrival (642ed70)   clock tree    -0.416     -4.1       flow    -          -       not counted
21  (continued)                      global route  -0.144     -0.7       flow    0          -       not counted
22  head layout (5994b95)            placement     -2.88      not read   not run -          -       58,981 cells
22  (continued)                      clock tree    -0.139     -1.1       flow    -          -       not counted
22  (continued)                      global route  -0.033     -0.0       flow    0          -       not counted
22  (continued)                      ECO (own ext) +0.063     0.0        +0.051  -          0       not counted
23  slew step (d759320)              ECO (own ext) +0.101     0.0        +0.050  -          0       not counted
23  (continued)                      signoff       +0.101     0.0        +0.050  0          0       932,512 um2
24  voter path, area, late branch    placement     -1.68      -71.01     not run -          -       59,323 cells
24  (continued)                      clock tree    +0.001     0.0        flow    -          -       not counted
24  (continued)                      global route  -0.105     -0.6       flow    0          -       not counted
24  (continued)                      ECO (own ext) +0.139     0.0        +0.062  -          0       not counted
24  (continued)                      signoff       +0.139     0.0        +0.062  0          0       884,711 um2
25  F15/F16 mends, voter paths       placement     -1.75      -138.48    not run -          -       not counted
25  (continued)                      clock tree    +0.004     0.0        flow    -          -       not counted
25  (continued)                      global route  +0.009     0.0        flow    0          -       not counted
25  (continued)                      detailed rte  not read   not read   flow    0          0       not counted
=== ================================ ============= ========== ========== ======= ========== ======= ===============

The signoff rows are signoff's own setup slack with extracted parasitics (run 09's utilization is signoff's,
over the whole core; run 12's ECO row is the ECO stage's own extraction after its reroute, with sign-off's
rules, and its cell area the hold-buffer report's standard-cell area); the flow rows are the flow's repair
reports with estimated parasitics, and run 08's placement row is flow/scripts/placed_timing.tcl with ideal
clocks. The layout picture (layout.png) is drawn by scripts/layout_picture.py from a dump of
flow/scripts/layout_dump.tcl; the record of each run names the database it shows.

Records
-------

Each run that decided something has a record with the tool's lines, the diagnosis, the fix that followed and the
figures before and after.

===  ================================  ==============================================================================
Run  Record                            Outcome
===  ================================  ==============================================================================
01   01_first_synthesis.rst            first synthesis; LINK_FIFO_DEPTH 6, the legal depth nearest the cell estimate
02   02_first_placement.rst            first placement, ideal clocks
03   03_prefix_compare.rst             prefix-tree compare, with and without the platform's adder map
04   04_placement_closed_sorters.rst   placement with the sorter and link fixes, 46.1% utilization placed
05   05_scratch_route_trees.rst        scratch route for the own scripts (clock trees, hold buffers, scan ports)
06   06_first_route.rst                first route to GDS with the stock clock tree, first whole sign-off
07   07_majority_target.rst            majority target rule, stopped at global routing on a timing miss at frame_tag
08   08_trunk_route.rst                hand-planned core_clk trunk, routed
09   09_frozen_rtl.rst                 flow of commit aaabd20 on the frozen RTL: 25 checks pass; antenna, electrical,
                                       slack and clocks missed
10   10_closure_classes.rst            flow of commit f371394, port-buffer names mended on the routed database: every
                                       slack item passes; slew at ss on 17 scan_out pins and clock-pin slew at tt
                                       missed
11   11_clock_leaves.rst               flow of commit fef76a2: 26 checks pass; one antenna net, one setup endpoint at
                                       ss (-0.023 ns) and clock-pin slew at tt (156.2 ps on 17 pins) missed
12   12_clean_build_eco.rst            ``make final`` and ``make eco`` at a5d01f2 from an empty build folder: 28
                                       checks pass; routing and DRC failed on 1,204 met3 minimum-area faults and one
                                       met1 spacing fault, because the ECO stage wrote its database after an
                                       extraction that drops the router's patches
13   13_release.rst                    release 1.0 (commit 591efe3): SIGNOFF PASS at 1a3890e, core_clk 3.735 / 0.770
                                       ns at ss; rebuilt from a clean checkout with the same figures
14   14_late_branches.rst              ECO late-branch step (a1473a3), clean rebuild at aaaf341: SIGNOFF PASS,
                                       core_clk 3.471 / 0.642 ns at ss (insertion met, skew missed)
15   15_early_branches.rst             release 1.1 (commit c9b6fce), ECO early-branch step (b340a81): SIGNOFF PASS,
                                       every clock tree met, routed utilization 48.67%
16   16_clean_rebuild.rst              run 15 rebuilt from a clean checkout of 22b7fcb, the same views byte for byte
17   17_area_recovery.rst              release 1.2 (commit b4a1e32), ECO area recovery (6762885): SIGNOFF PASS,
                                       routed utilization 47.89%
18   18_history_full_eco.rst           release 1.2 rebuilt on a third machine (run 17's figures byte for byte), then
                                       the history-full ECO on its database (a12d113): 6 cells added, 2 swept, 25
                                       nets routed with every other wire held, frozen and own scripts pass
19   19_framing_repair.rst             layout of 2412c53 (framing repair) from an empty build folder: SIGNOFF FAIL on
                                       clock-pin slew at tt (170.0 ps on 5 pins) and slew at ss (1.066 ns on 2
                                       pins); core_clk insertion at ss 3.503 ns, over its 3.5 ns target
20   20_late_link_mend.rst             layout of b41917e (late-link mend) with the ECO fixes of run 19 and a probe-cell
                                       step (52a3a25): SIGNOFF FAIL on one hold endpoint at ff (-0.001 ns), every
                                       other check passing; own scripts pass but core_clk at ss (0.658 / 3.594 ns)
21   21_leave_out_by_arrival.rst       layout of 642ed70 (leave-out by arrival): two stopped trials of earlier commits,
                                       then the flow of b16edbb; stopped in its first ECO round when 5994b95 changed
                                       the voter, so it has no final database or sign-off
22   22_head_layout.rst                layout of 5994b95 (every framing repair) from an empty build folder with the
                                       flow of b16edbb: views in views/; own scripts met but utilization (48.61%);
                                       a timing-only sign-off run passes setup (+0.063 ns) and hold (+0.051 ns) and
                                       fails slew at ss on one SRAM address pin (1.05 ns); no whole sign-off run
23   23_slew_repair.rst                layout of 5994b95 with the slew step of d759320 (a buffer halfway along two
                                       SRAM address nets): SIGNOFF PASS with --record; own scripts miss core_clk
                                       insertion at ss (3.521 ns) and utilization (48.61%)
24   24_three_targets.rst              layout of 55e3868 (registered link_active, balanced count) with the ECO
                                       stage of ac516ec (second area pass, late-branch split, setup margin and
                                       leaf split in the last step): SIGNOFF
                                       PASS with --record; own scripts met (core_clk 3.378 ns at ss, utilization
                                       47.81%); placed WNS -1.68 ns, still open
25   25_restart_rearm.rst              layout of e3dd604 (restart rearm, no arrival while learning, contributions of
                                       a dropped link, shorter voter paths) from an empty build folder, not finished
                                       by the landing: placed WNS -1.75 ns on a sorter path, the voter's above -0.6 ns
===  ================================  ==============================================================================

CI runs
-------

``make ci`` ran in a fresh clone with an empty HOME on eight pinned cores. Both runs passed.

=======  =======  ================================================================================================
Commit   Minutes  Conditions and figures
=======  =======  ================================================================================================
a5d01f2  70       beside a flow run; mutants 29 of 30 and 18 of 20 in control
591efe3  96       the first commit with the release documents, at low priority beside run 13's clean rebuild (ECO
                  stage and sign-off run)
=======  =======  ================================================================================================
