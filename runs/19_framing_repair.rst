Framing repair, laid out from the RTL
=====================================

Three faults of the framing side were found with input that the interface chapter allows: a link taught a wrong
tag by a discarded record was never aligned again, one link a little beyond the absorbable skew behind the
others stopped framing of all ten, and a start at exactly the legal skew could leave the earliest links with the
overflow flag (the models chapter's Q4). The repair changes rtl/link_front_end.sv and rtl/framing_voter.sv. The
block was laid out again from the RTL, with release 1.3's history-full change (status word 3 bit 30) in it, so
the ECO of run 18 is no longer built; its files lie in eco/release13.

Cause and repair
----------------

=========================================  =========================================================================
Fault                                      Repair (commit)
=========================================  =========================================================================
A marker given up in run predicted the     A marker given up in run starts an ordinary record, whose own words teach
given-up prediction plus 1, so a wrong     the next prediction (34cb7bf). A marker held at phase 0 more than
prediction one to three crossings ahead    LINK_FIFO_DEPTH/4 crossings ahead of the counter is given up there
was carried from give-up to give-up        (bebb550), so at depth 6 the latest link is aligned again at the next
                                           crossing with no restart
The start was decided ahead of the         The full-holder check comes ahead of the start and withdraws a start made
full-holder check, a leave-out could take  in its cycle (34cb7bf). The cycle in which a holder becomes full records
the whole majority, and a late link's      the full holders, the links that do not hold and, where all hold, those
good record in an unframed crossing        just arrived; the hunt's first cycle leaves out that late side, flagged
re-armed its restart                       overflow and sync, when the rest are a majority, else the full holders
                                           (2412c53). A good record re-arms a restart only in a framed crossing
Where held tags differed the target was    The target is the tag after the newest held tag, so a link that holds an
the newest, so every link could give up    older record reaches the target as it arrives (34cb7bf)
T for T + 1 after the earliest had held
it past its storage
=========================================  =========================================================================

An intermediate version (bebb550) took every holder below full as late at a leave-out. Scratch simulations of the
unit bench with nine links in two groups and one beyond the skew showed framing stopping for good, and three links
within the legal skew left out for good; 2412c53 answers both (doc/design_review.rst, Framing repair review).

Tests
-----

Each case was seen to fail on the RTL before the repair, with the issue's inputs (commit c55c39e) and the two
groups of the review (commit ae4b6a8, failing on bebb550):

=============================================  ==============  ==================================================
Case (tests/link/framing_tb.sv)                Before repair   2412c53 (DEPTH 6 / 8 / 12)
=============================================  ==============  ==================================================
wrong tag one ahead on the earliest link       fails 6, 8, 12  pass / pass / pass
wrong tag two ahead on the latest link         fails 6, 8, 12  pass / **fail** / **fail** (one restart)
link 8 DEPTH to DEPTH+3 words late, from       fails 6, 8, 12  pass / pass / pass
power-up and in mid-run
nine links in two groups, link 8 beyond        fails on        pass / pass / pass
                                               bebb550
24 starts at exactly the legal skew            fails 6 (1 of   pass / pass / pass
                                               24)
marker lost in a target wait                   see below       pass / pass / pass
repeated start at the largest skew (Q4)        passes          pass / pass / pass
=============================================  ==============  ==================================================

``make link-test`` on 2412c53: link_tb passes at every depth in Verilator and Icarus; framing_tb passes at DEPTH 6
and fails at 8 and 12 on the two-ahead case alone, a listed miss (review finding F4). The marker-lost case prints,
rather than fails, overflow flags that have neither a stale read nor a skew error behind them, since the interface
chapter settled that only after the test was written; on 2412c53 it prints none. The top-level bench's
``+test=framing`` runs the depth-6 cases of the first three rows and passed with the sign-off bench (26 of 26
items). The alignment models with the rules of 2412c53 fail their recovery bound in alignment_queue and
alignment_depth5 (models chapter, Q9, open), and the beyond-the-skew models still fail (Q8, open).

Flow
----

``make views`` from an empty build folder at 55f0c1f (RTL of 2412c53), 07:04 to 10:45 on 14 threads. The tree
step left setup at -0.061 ns (u_voter/state[0], behind the link_masked fanout and the popcount); global-route
repair brought it to +0.001 ns. The ECO stage's figures are its own extraction with sign-off's rules:

===================================  ===========  ==========  =========================================
Step                                 Setup (ns)   Hold (ns)   core_clk at ss, own extraction (ns)
===================================  ===========  ==========  =========================================
round 1, before repair               +0.037       +0.067      2.781 to 3.456 before the tree edits
round 1, after reroute               +0.097       +0.060      not read
round 2, early-branch estimate       not read     not read    2.953 to 3.486 (44 cells resized)
round 2, after reroute               +0.044       +0.042      3.503 insertion, 0.553 skew (own script)
===================================  ===========  ==========  =========================================

The hand-off views and the hold-buffer report (1,742 hold buffers, 16,485.8 um2, 1.88% of the cell area) were
committed from this database. The project's own scripts on it: scan shift 16 of 16 (13,043 flops), reset
simulation 3 of 3, floorplan 20 of 20, utilization 47.96%, and clock trees on the hand-off SPEFs with core_clk
at ss 3.503 ns of insertion, over the target of 3.5 ns, and 0.553 ns of skew; tt and ff and every rx_clk tree
met their targets.

Sign-off
--------

The whole sign-off (``signoff run signoff/octant_concentrator.toml --record -j 14``) ended in SIGNOFF FAIL on two
checks, every other check passing:

.. code-block:: text

   clocks      slew/func/tt_025C_1v80  170.02 ps (at most 150), u_history/u_bank1/read_data[9]$_DFF_P_/CLK; 5 of 13043 pins over
   electrical  slew/func/ss_100C_1v60  2 pins over; worst u_tracks/g_pair_first[1].u_merge/g_level[1].g_position[3]
               .g_exchange.u_exchange/u_compare/_42_/A2 1.066 ns (at most 1)

Setup was +0.044 ns and hold +0.053 ns (ff), power 164.4 mW and the cell area 893,596 um2. Its record rows were
not committed.

The clock slew comes from the first ECO round's leaf split. clkbuf_2_0_0_core_trunk_east_south_memory_clock_regs
drove ten history-bank registers 230 to 520 um from where the tree had placed it. The split gave the far half to
a copy at their centroid and left the original in place, still 330 to 440 um from the five registers it kept
(0.256 ns at ss with the ECO's own extraction, the slowest core_clk sink, which the second round then took as
its slew bound). The split now moves the original to the centroid of the loads that it keeps.

The slew fault at ss was already in the routed database before the ECO stage (1.10 ns) and was still there
after each round (1.06 and 1.07 ns): an o21ai_1 drives 34 fF of wire, and repair_design, which in the ECO
session times the nets that it changes on wire-load estimates (EST-0027), left it. Each round now gives a driver
still over its limit after repair_design the weakest stronger master of its family that clears it on the
extracted wiring. On this database, timed in a scratch session with the second round's extraction, that step
made the gate an o21ai_2 at 0.649 ns. A third ECO round also repairs what the second round's routing leaves, and
keeps the database when nothing is left. The leaf-split change was not tried on this database; run 20 is its
first use.
