Late-link mend, laid out from the RTL
=====================================

Run 20 lays out the RTL of commit b41917e, which mends two framing faults of 2412c53 (run 19): one link between
LINK_FIFO_DEPTH - 1 and LINK_FIFO_DEPTH words behind nine others stopped framing for good, and a wrong tag two
crossings ahead on the latest link restarted the voter at depths 8 and 12. The flow is that of run 19 with the
ECO changes that its sign-off asked for.

Cause and repair
----------------

=========================================  =========================================================================
Fault                                      Repair (commit)
=========================================  =========================================================================
The holders' synchronized fill showed      The voter takes a fill of LINK_FIFO_DEPTH - 1 as full (link_full), which
LINK_FIFO_DEPTH - 1, never DEPTH, when     no holder within the legal skew shows in the target or start state. Where
the late link's fresh marker arrived, so   every link holds, the late side is the holders below the high threshold
the start was made and the nine read       of the cycle before, in place of the fresh holders (9529e03)
words written again
A wrong prediction within the ahead        A link in the run gives up a held marker one cycle after word 1 or word 2
limit held the link for as many            of the held record is readable with a tag bit other than predicted
crossings and left a backlog that made     (held_tag_wrong). Word 2's bit is loaded into third_accept under the
it late                                    synchronized pointer (9529e03, b41917e)
=========================================  =========================================================================

Tests
-----

The issue's cases are in tests/link/framing_tb.sv (commit a373efd), and each failed on the RTL of 2412c53 in
Verilator and Icarus:

==================================================  ==================================  ===========================
Case                                                2412c53 (DEPTH 6 / 8 / 12)          b41917e (DEPTH 6 / 8 / 12)
==================================================  ==================================  ===========================
one link DEPTH - 0.75 words behind nine, from       fails 8 of 8 phases at each depth   pass / pass / pass
power-up
one link falls DEPTH words behind in mid-run        fails 3 of 8 phases at each depth   pass / pass / pass
tag two ahead on link 3, the latest, at a skew of   pass / fail / fail (one restart)    pass / pass / pass
DEPTH - 2 words
==================================================  ==================================  ===========================

``make link-test`` on b41917e passed 12 of 12 (link_tb and framing_tb at three depths in both simulators). A
scratch sweep of the unit bench with the nine in-skew links spread over up to LINK_FIFO_DEPTH - 2 words then found
that the new late side fails when they span 1.75 words or more: the earliest one or two are left out as the early
side, rejoin at the start with their storage written again and stay out for good; at depth 12 a mirror case leaves
the latest in-skew link out. These are open faults F10 and F11 (doc/design_review.rst), and their two cases,
added to framing_tb in commit 1d063e8, fail: the late case at 4 of 4 phases at every depth, the mirror case at 2 of
4 phases at depth 12. ``make link-test`` therefore passes 6 of 12 on the head (link_tb everywhere, framing_tb
nowhere, on these two cases alone). The layout below is of b41917e, which carries these faults.

The alignment models were brought to the rules of 9529e03 (commit f434b24): the default list of ``make model``
passes, including a new wrong-tag model, so Q9 is closed, and the two beyond-the-skew models still fail their
framing bound (Q8, open), by the same late-side mechanism as F10 with three links. The top-level bench passed 26 of
26 items on b41917e's RTL (build/signoff/bench_main), with 97.8% of lines, 97.9% of branches, and mutants at 29 of
30 and 16 of 20 in control.

Flow
----

``make eco`` from the synthesis of b41917e (the build folder held run 19, whose stamps made every stage run
again), 16:30 to 20:29 on the flow's fixed thread counts, then ``make handoff`` (20:31 to 21:02). The tree step
ended at +0.011 ns and global-route repair at -0.009 ns (u_tracks/pair_partial[596]), with no overflow. The ECO
figures are its own extraction with sign-off's rules:

=====================================  ===========  ==========  ============================================
Step                                   Setup (ns)   Hold (ns)   core_clk at ss, own extraction (ns)
=====================================  ===========  ==========  ============================================
round 1, before repair                 -0.116       -0.036      2.737 to 3.446 before the tree edits
round 1, after reroute                 -0.118       +0.009      2.817 to 3.619
round 2, early-branch estimate         +0.118 (1)   no miss     3.002 to 3.586 (71 cells resized, 7 left
                                                                early)
round 2, after reroute                 +0.107       +0.014      not read
round 3                                nothing to repair, database kept
probe-cell step                        not timed    not timed   not read
=====================================  ===========  ==========  ============================================

(1) repair_timing's own figure before the reroute.

Round 1's worst path after its reroute ran from u_link1/record_contribute through two compare-exchange levels of
u_clusters to pair_lists[20], captured on u_clusters/pair_clk 0.45 ns earlier than its launch. The second round's
early-branch step delayed that branch, and setup came to +0.107 ns. The leaf split now moves the original buffer
to its loads (921b799): the slowest core_clk sink edge at ss fell from run 19's 0.256 ns to 0.224 ns. The slew step
(ad077c1) found no driver to upsize in either round.

The final report then stopped with PSM-0069: repair_design in the ECO session had made
u_tracks/.../load_slew2571 a sky130_fd_sc_hd__probec_p_8, which the session's dont_use list (probe_* and
lpflow_*) does not bar and whose pins lie on met3 to met5, and the grid check found VDD not connected to it.
flow/scripts/eco_masters.tcl (52a3a25) swaps such a cell for buf_8, which has the same footprint, and routes the
block again on the kept guides (7_4_eco.log: one cell, antenna clean after two repairs, no router fault). It runs
after the three rounds so that they repeat this run; eco.tcl's list still misses probec_*.

The project's own scripts on the final database:

========================================  ======================  =============================================  =====
Item                                      Target                  Run 20                                         State
========================================  ======================  =============================================  =====
scan shift (make scan-shift)              every chain             16 of 16 chains, 13,053 flops                  met
four-state reset (make reset-x)           3 control outputs       3 of 3 known after reset                       met
floorplan and scan (make check-floorplan) every check             20 of 20, utilization 47.98%                   met
hold buffers (doc/hold_buffers.rst)       under 8% of cell area   1,745 buffers, 16,582.2 um2, 1.89%             met
core_clk tree (make clock-trees)          3.5 ns, 0.6 ns skew     ss 3.594 / 0.658, tt 2.054 / 0.402,            missed
                                                                  ff 1.375 / 0.272 ns                            at ss
rx_clk trees, every corner                3.0 ns, 0.5 ns skew     2.140 ns and 0.109 ns at worst (ss)            met
========================================  ======================  =============================================  =====

The clock trees were read on the hand-off's SPEF files, which use sign-off's OpenRCX rules. The latest core_clk
sink at ss is u_history/u_bank1/read_data[12] below clkbuf_2_0_0_core_trunk_east_south_memory_clock_regs, the
leaf that the split moved to its five registers: its edge is now sharp, but the wire from its parent grew, and it
arrives 0.03 ns after the latest sink that the early-branch step aimed at (3.586 ns on round 1's wiring). The
earliest sink is u_config/u_status/word1[21] (2.936 ns), on one of the seven early branches that the step could
not slow. Run 19 missed the insertion by 3 ps with the leaf left in place.

Sign-off
--------

The whole sign-off (``signoff run signoff/octant_concentrator.toml --record -j 14``, started at commit ac91491 with
the views committed, 21:02 to 21:57) ended in SIGNOFF FAIL on one check, every other check passing:

.. code-block:: text

   SIGNOFF FAIL octant_concentrator (not signed off): 29 passed; failed: slack; not applicable: frozen, levels, faults, record
   fail hold/func/ff_n40C_1v95: -0.001263 ns (at least 0), u_history/u_bank1/read_data[8]$_DFF_P_/Q to
        u_history/u_bank1/read_data[9]$_DFF_P_/SCD; 1 of 31748 endpoints miss, by 0.001263 ns in all

The same endpoint misses in mode shift. It is a scan path from one history-bank register to the next, with no
cell between Q and SCD, launched on core_trunk_west_south_memory (1.088 ns at ff) and captured on
core_trunk_east_south_memory (1.423 ns). The ECO stage's own extraction read +0.014 ns there, so the 15 ps that
sign-off's extraction takes off it left the margin of the last repair (0.03 ns before the reroute) too thin. One
hold buffer at that SCD pin, placed and routed by a scripted step on this database, is the next change; it was not
made in this session. Run 19's two faults are gone: clock-pin slew at tt is 146.6 ps at worst (150 allowed) and no
pin is over a slew limit at ss. The record rows were not committed.

=========================================  ==========================  ==========================
Figure                                     Run 19                      Run 20
=========================================  ==========================  ==========================
setup, mode func, ss                       +0.044 ns                   +0.078 ns
hold, every mode and corner                +0.053 ns                   **-0.001 ns** (one endpoint)
setup, mode shift, ss                      +3.340 ns                   +5.636 ns
clock-pin slew at tt                       **170.0 ps** (5 pins over)  146.6 ps
slew at ss                                 **1.066 ns** (2 pins over)  no pin over
cell area                                  893,596 um2                 894,642 um2
power on the workload, static IR drop      164.4 mW, 0.470%            164.5 mW, 0.469%
bench, coverage                            26 of 26, 97.8% / 97.7%     26 of 26, 97.8% / 97.9%
mutants (all, control)                     29 of 30, 16 of 20          29 of 30, 17 of 20
=========================================  ==========================  ==========================

The bench of run 20 includes the +test=framing case of commit f9915a7, which kills control mutant 102.