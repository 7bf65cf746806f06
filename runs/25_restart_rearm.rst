Restart rearm, arrivals while learning, and contributions of a dropped link
===========================================================================

Two framing faults stood in the RTL of 55e3868 (run 24). A link within the legal skew whose restart request was
spent and which then missed a start was never framed again, and a link dropped at phase 6 or 7 was in the L1 sums
and L2 lists but not in the vote (design review, F15 and F16). Run 25 lays out the mended RTL with the flow of
ac516ec from an empty build folder. Its placed WNS was to come back to -0.96 ns or better.

Causes
------

F15 has two parts, both in link_front_end. restart_armed was set again only by a good record in a framed crossing
or by the write side coming up. A link that is late in every crossing of a run has neither, so once it had spent its
request and missed a start (by its header timeout during the hunt, or by a leave-out) nothing brought it back.
Second, a link whose tracker was on neither the record before the target nor the target read an arrival of 0 at a
full-holder leave-out. That is the state of a tracker that learns its prediction after a core reset, a lost marker
or a suspect record, and of a link that lost the target's marker and already waits for a later one. Reading 0 put
such a link on the late side, against step 4 of the interface's Start.

F16: record_contribute was loaded from record_good at phase 7 whether or not the link still took part, while the
voter counted only participating links.

Changes
-------

- 09f40f9 and e3dd604 (RTL). The voter pulses link_rearm at a start for every link that takes no part in it, other
  than one left out as a side of a wait, and the link may then request a restart again. A link whose tracker does
  not know its record, or whose next marker is one to three crossings after the target, reports no arrival
  (link_words 0) and is on neither side; a link further behind reads half a word. record_contribute needs the link
  to take part at phase 7.
- The same commits shorten the placed paths of run 24. The voter keeps its own register of links that are neither
  masked nor left out (the mask's fanout to the link front ends took 1.56 ns), the history selects its write word by
  its step alone (records come eight cycles apart or more, which framing_tb now checks), the link front end matches
  the synchronized gray pointer against a register of nearly full write codes instead of decoding and subtracting
  it (link_tb compares link_full with the fill test in every cycle, and fails on a copy whose code register turns
  the wrong way), and the voter registers which links read an arrival.
- dc9bd38 (tests). framing_tb cases rearm_timeout, rearm_lost_marker, reset_learning and link_reset_vote, and a vote
  check on every framed crossing.

A first placement (09f40f9, whose arrival rule still counted a link past the target as further behind) read -1.26
ns on u_voter/voting[7], behind a link's fill arithmetic (gray decode, subtraction and compare, 7.8 ns) and the
target wait. The lost-marker case of framing_tb failed at depth 12 on that RTL with link 0 on the late side. That run
was stopped in its routing stage, and e3dd604 carries both fixes.

Tests
-----

On the RTL of 55e3868 every new case fails at depths 6, 8 and 12 in Verilator and Icarus: rearm_timeout at 4 of 4
rx phases (link 2 contributes 0 of 30 crossings), rearm_lost_marker at 8 of 8 variants (link 2 left out as the late
side), reset_learning at 20 of 24 (the four that pass are a reset in phase 7 with link 1 alone), link_reset_vote at
2 of 2 (link 8 contributes while the vote leaves it out). On e3dd604 ``make link-test`` passes 12 of 12 runs.
``signoff run --only design,bench`` passed 14 of 14 and 26 of 26 (1,485 s), and ``make reset-x`` 3 of 3.

Weaknesses of the cases: reset_learning needs a lost marker at the start of the first target wait, since about 4,800
clean core resets per depth never ended a wait at a full holder; which record a case corrupts follows the bench's
timing, and no case checks that a full-holder leave-out took place.

Placement
---------

``make placed-timing`` on run 25's 3_place.odb:

.. code-block:: text

   tns max -138.48
   wns max -1.75
   u_tracks/pair_partial[50]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.29   13.04   -1.75 (VIOLATED)

The path starts at u_link0/record_contribute, whose fanout into the track sorter takes four buffers (1.67 ns), and
ends behind two compare-exchange stages, the second with a chain of five buf_6 that repair_design put on its select
(1.9 ns). The sorter RTL did not change, and on the placement of 09f40f9 its worst path read -0.603 ns. Outside the
sorter the worst endpoint is u_voter/holders_majority at -0.596 ns. Run 24's voter paths (-1.68 ns at
u_voter/state[0]) and the history write select (-1.24 ns) are no longer below -0.6 ns. The placed WNS stays in
signoff/pending. After the tree the flow's repair reached +0.004 ns (u_voter/holders_majority).

Routing and ECO
---------------

From an empty build folder at 16:58 (``make place``, then ``make route``, on the flow's fixed thread counts):
synthesis to 3_place.odb took 57 minutes, most of it in repair_design at placement. The routing stage started at
18:04, after a first attempt stopped at once on a race of two make runs over the same SRAM view stamp (a
``make placed-timing`` launched beside it), which wrote nothing. Global routing had no overflow (24.37% of met1 to
met4 used, 5,609,548 um of wire), and its repair left +0.009 ns of setup at ss (u_tracks/pair_partial[440]). Detailed
routing ended at 19:47 with 0 violations, one antenna net left for the ECO stage.

The first ECO round read +0.020 ns of setup and +0.046 ns of hold on its own extraction before its edits, and had
repaired and begun its reroute when the run was paused at 20:08, so that the sign-off subset of CI could run on the
new testbench (below), and it was stopped at 21:01 without resuming. The run has no final database, views or
sign-off. The last finished layout
is run 24, of the RTL of 55e3868.

Testbench and mutants
---------------------

``signoff run --only lock,coverage,mutants`` on e3dd604 with the bench of dc9bd38 passed coverage (97.70% of lines,
97.10% of branches) and failed mutants: 25 of 30 caught (83.3%, at least 85), 16 of 20 of the control set. The new
draw's survivors 4, 24, 27 and 29 lie in the leave-out logic that only framing_tb reached at the top level's
phases, and 22 is the rx_clk[3] clock-mux inversion of the design review. Mutant 4 stops the voter from measuring
link 2's arrival. A build of the bench on a copy of the RTL that measures no link at all failed +test=framing at
once (link 8's late-link case: no start, every link flagged sync), while sign-off's mutant, on link 2 alone, left it
passing, since only link 8 was ever late. The late-link case of +test=framing (d7f3438) now takes the link and runs
again for link 2 from a core reset. ``signoff run --only lock,design,bench`` on d7f3438 passed 26 of 26 items
(1,459 s), link 2's run reading "2 starts of the voter since the core reset, 20 of 20 crossings framed after them".

``signoff run --only mutants`` on d7f3438 passed: 26 of 30 caught (86.7%) and 16 of 20 of the control set (80%).
Mutant 4 now fails +test=framing in link 2's run ("0 starts of the voter since the core reset, 0 of 20 crossings
framed after them"). Survivors: 22, 24, 27 and 29, and 96, 101, 105 and 106 of the control set. No test was written
for them in this run.
