Leave-out by arrival, laid out from the RTL
============================================

Run 21 lays out the RTL of commit 642ed70, whose framing voter chooses the side of a target wait to leave out from
each link's arrival, and whose link front end keeps an aligned link's record when a tag bit of the next record is
corrupt. The flow is that of run 20 with ECO changes for the core_clk tree at ss and for hold at ff.

Cause and repair
----------------

=========================================  =========================================================================
Fault                                      Repair (commit)
=========================================  =========================================================================
The late side of a wait was taken from     A full holder records every link's arrival against the target record in
the high threshold, so with the links      half words (link_words), and the hunt leaves out the smaller of the side
within the skew spread over 1.75 words     more than DEPTH - 1.5 words behind the earliest and the side as far
or more, the earliest of them were left    ahead of the latest (902c1c3). Design review F10 and F11
out for good as the early side, and at
depth 12 the latest one as the late side
The held-tag drop acted at phase 7 and     The drop applies only to a link that is not aligned (902c1c3). Design
phase 0 on an aligned link, whose next     review F12
record was then discarded
The decision read -8.76 ns of setup at ss  It takes eight registered cycles with at most two comparisons in each
after the clock tree (four levels of       (83a17e1)
compare and select and a subtraction in
one cycle)
A link discarding the rest of a record     That record counts as the record before the target (642ed70). Design
given up outside the run read an arrival   review F13, first part of Q10 in the models chapter
of 0
One synchronizer cycle more on a link at   Sides are taken DEPTH - 1 words apart, and DEPTH - 1.5 words apart only
the legal skew read it DEPTH - 1.5 words   where that finds no link and not in the first such wait since every
behind the full holder                     participating link was good (5994b95). Design review F14, second part
                                           of Q10
=========================================  =========================================================================

The first layout of 902c1c3 was stopped after its clock tree on the setup miss, and a second, of 83a17e1, after
its clock tree when the alignment model found F13 (its tree step had met setup at +0.013 ns). The layout below is
of 642ed70, before F14's repair.

Tests
-----

The cases below are in tests/link/framing_tb.sv (commits 5139ed0 and 67b860f). ``make link-test`` on 642ed70 and
on 5994b95 passes 12 of 12 (link_tb and framing_tb at depths 6, 8 and 12 in Verilator and Icarus).

===========================================================  ==============================  ==========================
Case                                                         5b016f7 or 93fb3f8              642ed70 and 5994b95
===========================================================  ==============================  ==========================
nine links spread over 1.95 words from link 7, link 9        fails 7 of 8 phases at each     pass
DEPTH - 0.49 words after link 7                              depth
link 9 12.08 words before link 3, the other nine spread      fails 4 of 8 phases             pass
over 9.81 words (depth 12)
tag bit inverted on link 9 while it holds its marker, four   word-1 variants fail at each    pass
variants                                                     depth, word-2 variants pass
record before the target given up in the hunt at a           fails 4 of 4 phases at each     pass
full-holder leave-out (against 93fb3f8)                      depth
===========================================================  ==============================  ==========================

The word-2 variants of the held-tag case pass on the old RTL too, because an aligned link reads word 3 of the
record before at phase 6, so word 2 is never taken into third_accept by phase 7 (design review, F12).

A scratch sweep of the unit bench (not committed) placed the nine spread evenly over 0.5 to LINK_FIFO_DEPTH - 2
words and link 0 0.25 to 2 words beyond the skew, behind or ahead, at 4 rx clock phases: 0 of 512 and 0 of 768
cases failed at depths 6 and 8, and 12 of 1,280 at depth 12, all with link 0 ahead and both sides holding one link
(design review, open points of the framing repair).

The alignment models were brought to the new rules (commits 679ebe6, c7325aa, 2a02797). The beyond-the-skew models
pass and join the default list, so Q8 is closed. On 642ed70's rules ``alignment_queue`` failed on the second part of
Q10 (design review, F14): a link at the legal skew whose words take one synchronizer cycle longer than the full
holder's read at the side threshold and was left out. With the rule of 5994b95 every model of the default list
passes (alignment_queue 4,933,730 states in 166 s). framing_tb and the scratch sweep give the same results on
5994b95 as on 642ed70.

The top-level bench (``signoff run --only lock,design,bench,coverage,mutants``, build/signoff/bench_main) passed 26
of 26 items on 642ed70, with 97.5% of lines, 97.6% of branches, and mutants at 28 of 30 and 17 of 20 in control, and
26 of 26 on 5994b95, with 96.9% of lines, 97.2% of branches, and the same mutant figures and survivors.

Flow
----

``make final`` from the synthesis of 642ed70 (00:23 to 02:10 on the flow's fixed thread counts), then ``make eco``.
The tree step's repair ended at -0.416 ns of setup at ss (u_voter/state[3], from link_masked through the
participating count's adder tree to the vote), where the layout of 83a17e1 had ended at +0.013 ns, and the repair
after global routing at -0.144 ns on the same endpoint, with no overflow.

.. code-block:: text

   4_1_cts.log   final |  3 |  55 | 25 | 1 | 8 | +0.0% | -0.416 | -4.1 | -0.4 | 1 | u_voter/state\[3\]$_DFF_PN0_/D
   5_1_grt.log   final |  5 |  81 | 45 | 5 | 9 | +0.0% | -0.144 | -0.7 | -0.1 | 1 | u_voter/state\[3\]$_DFF_PN0_/D
                 Total  2538436  620959  24.46%  0 / 0 / 0

The first ECO round, with the flow of 80ee6be, stopped five minutes in with signal 6 in the router's guide
processing (GuideProcessor::genGuides). The round's own database after its incremental global route held one
sky130_fd_sc_hd__probec_p_8 (u_history/wire5114), a buffer that repair_design had taken because the session's
dont_use list named probe_* and lpflow_* only. Its pins lie on met3 to met5, above the ECO's routing layers. A rerun
with the split copies at their loads' centroid, as in run 20, stopped in the same place, and a fresh global route
of the round's database did too, so neither the new tree split nor the kept guides were the cause. The list now
names probec_* (b16edbb), and ``make eco`` was started again at 03:12; its first round passed the guide processing.
The round's repair before the reroute read +0.066 ns of setup and +0.031 ns of hold on its own extraction.

The rerun of the first round was stopped in its detailed routing when the alignment model's F14 changed the voter
again (5994b95), since its database no longer matched the RTL. So run 21 has no final database, views, own-script
figures or sign-off, and the next run lays out the head with the flow of b16edbb. The ECO changes of this run (the copy of a split tree driver beside it, a 3.40 ns ceiling
and a 0.48 ns mark for the early-branch step, hold kept at 0.03 ns in round 3 and delay cells for endpoints still
under it in the last step) were tested only on run 20's databases, as their commit messages say.
