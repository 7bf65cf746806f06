Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it.
Each finding below gives the failing case, its severity, the fix or the reason for none, and the test or run that
covers it. Bench runs are named by their plusargs (``+test=align``), own tests by their make target, and layout
runs by their record in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two links whose markers became readable at phases 7 and 1 paired crossing C+1 of one with C of the other, with a unanimous vote
     - serious
     - Phase 0 is taken from the links, and a link is aligned only while its head record carries the voter's crossing tag
     - ``+test=align`` (one link one cycle late at start-up, one drifting across a phase)
   * - R2
     - A free-running phase used up to 3.5 words of storage, so a 6-word skew overwrote the earliest link's marker at depth 8
     - serious
     - Phase 0 starts two cycles after the latest link's marker is its head word, and a head queue of two words frees storage early
     - ``+test=align`` (skew 6 at depth 8), ``make link-test`` (depths 6 and 12)
   * - R3
     - A link 3 words late looked like one 1 word early, and a 5-word lag joined crossing N with N+1
     - serious
     - Words 1 to 3 carry the crossing tag, predicted for the next marker and checked at phase 7
     - ``+test=align`` (skews 3, 5 and 6 words)
   * - R4
     - A readout reset read a stale or mixed write pointer and streamed stale words
     - serious
     - Pointers sampled by another domain hold through a reset, and a flush handshake clears them
     - ``+test=reset_link``, ``+test=reset_readout``, ``+test=reset_core``, ``make model``
   * - R5
     - Reset synchronizers in the chains reset their domain in mid-shift
     - serious
     - In test_mode the reset wrapper passes its pin through
     - ``make scan-shift``
   * - R6
     - An accept just after a core reset copied a crossing never written
     - serious
     - Count of crossings written since the voter's start, and older targets are dropped and counted
     - ``+test=reset_core``
   * - R7
     - A copy path from a north history macro through a 5:1 select had about 3.8 ns for 2.7 to 5.2 ns of work
     - serious
     - Every read port registered at the macro, and ro_data from a register with a skid buffer
     - placed timing record in runs/ (worst macro-launched paths)
   * - R8
     - cells = 70000 passes a netlist of 105,000 cells
     - serious as reported
     - Not adopted, because the limit is a ceiling at twice the estimate. The placed count is reported against 35,000
     - placed cell count in runs/
   * - R9
     - The L1 latency bound applied to the workload run only
     - minor
     - Every run prints its longest L1 latency
     - every bench run
   * - R10
     - Skew, insertion, utilization and aspect were not in the limits
     - minor
     - Aspect adopted as a goal, the rest measured per tree by the project's scripts
     - ``scripts/clock_trees.tcl``, ``scripts/check_floorplan.py``
   * - R11
     - The outline arithmetic left out the keep-out
     - minor
     - Core derived over the area outside the keep-out
     - ``scripts/check_floorplan.py``
   * - R12
     - Read-port pins also lie on the south edge
     - minor
     - Orientation from the LEF pin map, 60 um channels
     - floorplan record in runs/

Second review
-------------

A second reading of the plan raised six cases. Each held for the plan as it stood and is handled in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At depth 8 and a 6-word skew, the synchronizer delay let the earliest link's word 0 be overwritten before phase 0
     - serious
     - Head queue of two words, with the synchronizer delay in the margin sum, and a lap bit on every stored word
     - ``+test=align``, ``make link-test``
   * - S2
     - Link 9, two words behind, held marker n while the others held n+1, and stayed late and excluded for ever
     - serious
     - Where the held tags differ, the start targets the tag after the newest held tag, and links holding older records discard up to it. A link late or stale in two crossings in a row requests a restart
     - ``+test=align``, ``make model``
   * - S3
     - The tag was not complete at phase 0, so a link one record early mixed two crossings in the sums
     - serious
     - Tag predicted from the previous record at phase 0 and checked at phase 7 before any sum or vote
     - ``+test=align``, ``make model``
   * - S4
     - After a voter restart, the saturated written count let an accept copy an old crossing as valid
     - serious
     - The count is cleared at every start of the voter, and queued accepts are dropped and counted
     - ``+test=commands``
   * - S5
     - One dead link stopped framing at every start
     - serious
     - Links in reset or with an expired header timeout do not take part, and a link missing 32 cycles after the target is chosen is left out
     - ``+test=link_errors``, ``make model``
   * - S6
     - A core reset in mid-record truncated the readout record and misframed the receiver
     - serious
     - Records are published whole, so the readout side finishes the started one from the buffer
     - ``+test=reset_core``, ``make model``

Found later
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Link 0 resumes 14 crossings behind, so its tags read two crossings ahead. The start
       targets the tag after the newest held tag, which is link 0's, link 0 fills before the others hold it, no majority forms,
       and framing stops for 2,400 cycles although nine links are healthy
     - serious
     - A target wait that ends without a majority of holders leaves the holders out until the next start, and where
       no held tag is newest the target is the tag after the lowest held tag. The bench's case (a link clock stopped with its
       words running on) also showed a stale tag prediction after the header timeout, which kept the link out
       for good; the tracker now forgets its prediction while the link is timed out. Alignment models rerun with the rule (make model,
       all pass). A link a multiple of eight crossings away, less its storage, still aligns with that crossing,
       which a 3-bit tag cannot tell apart
     - ``make link-test`` (framing_tb: links 56, 48 and 57 words behind, a link clock stopped for 14 records, and
       one stopped with its words lost, each failing with the rule before), ``+test=link_errors``, ``make model``

Not reached by either review: channel capacity between the macros, scan_clk arrival across the twelve trees
against the shift-mode port windows, and mask or depth changes in the middle of a crossing. The last is settled in
the interface chapter (registers sampled for each phase 7) and exercised by ``+test=commands``.

ECO 1 review
------------

The plan of release 1.3's ECO (status word 3 bit 30, history full, on release 1.2's routed database) was read
against the requirements and release 1.2 as landed before the ECO was made, and corrected as below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The swept gates of status_word[30]'s old next-state logic are removed start cells, and an except entry
       that matches nothing fails, so an except list of the new cells alone fails a correct ECO; an in-place
       upsize overlaps its neighbours and the ECO legalization moves it
     - serious
     - except names the new flop (clock_tree), the two swept gates (placement) and the changed nets (layers), each
       group with its reason; new gates are bounded by cells_added; every start cell is locked during placement
       and nothing is resized
     - the ECO configuration's frozen check and goals (runs/18_history_full_eco.rst)
   * - E2
     - With ``make signoff`` and ``make views`` left on release 1.2, a miss of the ECO database never shows, and
       views/ can serve only one release
     - serious
     - ``make signoff`` builds both databases and runs both configurations and the own scripts on the ECO's
       database; ``make views`` writes release 1.3's views, judged by the ECO configuration's rebuilt entries
     - ``make signoff``, the ECO configuration's rebuilt check (runs/18_history_full_eco.rst)
   * - E3
     - The project's ECO stage reroutes the whole block, which moves the clock tree and the slack by more than
       release 1.2 has to spare
     - serious
     - flow/scripts/eco_route_held.tcl routes the changed nets alone and holds every other wire as special wiring;
       frozen layers met1 to met4 with the ECO's nets excepted, nets_rerouted at most 30
     - the ECO configuration's frozen layer items and goals, ``make clock-trees`` on the ECO's database
   * - E4
     - The bench fails any status record whose word 3 bit 30 is set, which every run past 64 crossings gives
     - minor
     - eco/tb.patch checks bit 30 against the expected history-full value
     - every bench run on the patched copy, ``+test=history``
   * - E5
     - A link reset alone is not among the new bit's tests
     - minor
     - ``+test=history`` resets one link in mid-traffic and checks the bit before and after
     - ``+test=history``
   * - E6
     - The own scripts' parasitics and hold-report paths default to release 1.2's
     - minor
     - the defaults name the ECO's parasitics (build/signoff/octant_concentrator_eco1), and ``make signoff``
       writes the hold report under build/tests
     - ``make signoff``
   * - E7
     - A new scan flop between a synchronizer's stages, or on chain 10 (ro_clk), fails crossings or shift timing
     - minor
     - the new flop joins core_clk chain 12 between two status-writer flops, word4[31] and status_word[31]
     - ``make scan-shift`` (chain 12 of 2,052 flops), the ECO configuration's crossings and slack checks
   * - E8
     - A new configuration has no rows in runs/signoff.csv, so its record check fails
     - minor
     - a whole ``signoff run --record`` of the ECO configuration is committed
     - runs/signoff.csv, runs/18_history_full_eco.rst

Framing repair review
---------------------

The repaired framing rules (a wrong tag prediction given up in run, a target wait ended at a full holder ahead of
the start, the target after the newest held tag, the overflow flag of a link left out as late, and the give-up of
a marker held more than LINK_FIFO_DEPTH/4 crossings ahead at phase 0) were worked through with concrete arrivals
in scratch simulations of the unit bench at depths 6, 8 and 12, against the interface and framing chapters and
the RTL of commit bebb550. F8 and F9 were found on the RTL of commit 2412c53. The fixes stand in the RTL of commit
9529e03 (the voter's full threshold at LINK_FIFO_DEPTH - 1, the late side below the high threshold, and the drop
of a held marker whose own tag bits differ from its prediction) and b41917e (third_accept loaded under the
synchronized pointer), with the framing tests of commit a373efd. F10 and F11 were found at commit 7cac17f, whose
RTL is that of b41917e, and F12 on the same RTL. F13 and F14 were found by the alignment model on the RTL of 83a17e1. The fix of all five is the
RTL of commits 902c1c3, 83a17e1, 642ed70 and 5994b95: a full holder records
every link's arrival in half words, the voter leaves out the smaller of the sides LINK_FIFO_DEPTH - 1 words or more
from the other end (LINK_FIFO_DEPTH - 1.5 words where none is that far, from the second such wait on), and the held-tag drop applies only to a link that is not aligned. The framing_tb cases of
F10 and F11 and those of commit 5139ed0, with the arrivals of the failing cases below, fail on the RTL of 5b016f7
and pass on 642ed70 at depths 6, 8 and 12 in Verilator and Icarus (``make link-test``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Nine links within 2.3 words in two groups (five, then four about 2 words later) and one link DEPTH+2
       words behind: the first five became full together, the leave-out took every holder not yet full as
       late, the start went with five links, its first crossing was not framed, and framing restarted every
       48 cycles for good
     - serious
     - The cycle in which a holder shows link_full (a fill of LINK_FIFO_DEPTH - 1) records the full holders, the
       links that do not hold and, where every link holds, the holders below the high threshold. The first cycle
       of the hunt that follows leaves out that late side when the rest are a majority, else the full holders
       (commits 2412c53 and 9529e03)
     - framing_tb late-link cases in two groups at depths 6, 8 and 12 (``make link-test``). The review's 192
       arrival patterns (scratch) framed all of the last 40 crossings at each depth on the RTL of 2412c53 and
       were not repeated on 9529e03
   * - F2
     - The same with a 6/3 split: three links within the legal skew were late in every crossing, spent their one
       restart request and stayed out for good, CLEAR_ERRORS included
     - serious
     - as F1
     - as F1
   * - F3
     - One link loses a marker during a target wait with ten links within one word: overflow set on six links
       that read no stale word, and a start whose first crossing was not framed
     - minor
     - as F1. The link that lost its marker is learning its prediction or already past the target when the first
       holder fills, so it has no arrival and is on neither side (F15). The full holders are left out with sync, and carry overflow only
       where they read a word written again
     - framing_tb lost-marker case
   * - F4
     - A discarded record whose tag reads two crossings ahead, on the latest link at depths 8 and 12: the link
       holds the next marker through two phase 0s, reads words written again and asks for one restart
     - serious
     - A link that holds a marker in the run drops it one cycle after word 1 or word 2 of the held record is
       readable with a tag bit other than predicted (held_tag_wrong), and the record's own words teach the tag
       (commit 9529e03). The ahead limit stays
     - framing_tb cases "tag two ahead on the latest link" and F9's case at depths 6, 8 and 12
       (``make link-test``); ``+test=framing`` at depth 6
   * - F5
     - The repeated-start case (models chapter, fault Q4) does not reach its restart at depth 12 at three
       phases, because link 9 joins the start
     - minor
     - the test retries up to six times, releasing link 9 four cycles later in the target wait each time, until
       link 9 is missing from the first framed crossing, and fails if it joins every start
     - framing_tb repeated-start case
   * - F6
     - The framing chapter gave clear_errors the power to arm another restart request, and the Link checks table
       flagged sync for every link left out at a start, while holders left out at the time limit without a
       majority carry no flag
     - minor
     - documents corrected to the RTL
     - interface and framing chapters
   * - F7
     - The alignment model with the rule of F1 (three links, DEPTH 4 and 5): a full holder kept in the hunt reads
       words written again and loses its prediction, the next wait leaves out the only other holder as the early
       side, and the start goes with one link. The two others lie on the phase 7/0 boundary and are late in
       alternate crossings, never twice in a row, so every crossing is framed with two of three records and
       neither link asks for a restart
     - minor
     - None in the RTL. The pattern needs the start to go with one link of three and was not reproduced with ten
       links. The model's result is given in the protocol models chapter (Faults of the first RTL rules, Q9)
     - ``make model`` (alignment_queue, alignment_depth5)
   * - F8
     - One link LINK_FIFO_DEPTH - 0.75 to LINK_FIFO_DEPTH - 0.2 words behind nine others, from power-up or after
       it falls behind in mid-run: the nine hold the target with a synchronized fill of DEPTH - 1, never DEPTH,
       when the late link's fresh marker arrives, the start is made, the nine read words written again, only the
       late link is good, and the same start follows for good
     - serious
     - The voter takes a fill of LINK_FIFO_DEPTH - 1 as full (link_full), which no holder within the legal skew
       shows in the target or start state, so the wait ends or the start is withdrawn one word earlier and the
       late link is left out as the late side. Where every link holds, the late side is the holders below the
       high threshold, so that one link ahead of nine is left out as the early side (commit 9529e03)
     - framing_tb cases "link 0 5.25 to 5.48 words behind nine links from power-up" and "link 7 falls 6 words
       behind in mid-run", 8 rx clock phases each, named with 7.25 to 7.48 and 8 words at depth 8 and 11.25 to
       11.48 and 12 words at depth 12 (``make link-test``). On the RTL of 2412c53 they fail at 8 of 8 and 3 of 8 phases at each depth
   * - F9
     - Link 3, the latest at a skew of DEPTH - 2 words, sends a record without a marker from a crossing with tag 6
       and then a record whose words 1 to 3 carry the tag two crossings ahead: at depths 8 and 12 it holds the
       next marker for the crossing predicted, is missing from the crossings that follow and requests a restart,
       which costs the other nine a crossing
     - serious
     - as F4
     - framing_tb case "tag two ahead on link 3, the latest, at a skew of N words" at depths 6, 8 and 12
       (``make link-test``). On the RTL of 2412c53 it fails at depths 8 and 12 with one voter restart and passes
       at depth 6
   * - F10
     - Links 1 to 9 spread evenly over 2 words, link 1 the earliest, and link 0 LINK_FIFO_DEPTH - 0.5 words after
       link 1. At depth 6 and phase 0, links 1 and 2 show link_full in the first wait while links 0 and 5 to 9
       are below the high threshold, so the late side holds six of the ten links, the rest are no majority, and
       links 1 and 2 are left out as the early side. The next wait leaves out links 3 and 4 in the same way, and
       the start goes with links 0 and 5 to 9. Links 1 to 4 take part again at the start, links 3 and 4 are
       aligned, and links 1 and 2 are missing from every crossing, link 1 reading stale words in each. Links 1
       and 2 request a restart, the same starts follow it, and links 1 and 2 stay out for good, flagged sync and
       overflow, while link 0 is framed. The same at depths 8 and 12, with link 1 alone from phase 0.25 word. A
       scratch sweep of the unit bench shows it for even spreads of 1.75 words to LINK_FIFO_DEPTH - 2 words with
       link 0 1.25 to 1.9 words beyond the skew
     - serious
     - The late side is every link that arrived LINK_FIFO_DEPTH - 1 words or more after the earliest (see F14 for
       the nearer distance), from the arrivals that the full holder's cycle records, so links within the legal skew
       are never on it, and of the two sides the smaller is left out (commits 902c1c3, 83a17e1 and 5994b95)
     - framing_tb case "nine links spread over 2 words, link 0 N.50 words behind the earliest" (5.50, 7.50 and
       11.50 at depths 6, 8 and 12), 4 rx clock phases, and "nine links spread over 1.95 words from link 7, link 9
       N.51 words after link 7", 8 phases (``make link-test``). On the RTL of 5b016f7 they fail at 4 of 4 and 7 of
       8 phases at each depth
   * - F11
     - Links 1 to 9 spread evenly over LINK_FIFO_DEPTH - 2 words and link 0 LINK_FIFO_DEPTH words before link 9,
       the latest. At depth 12 and phase 0, link 0 shows link_full (a fill of 11) while link 9 does not yet hold
       T, so link 9 is the late side, the rest are a majority, and link 9 is left out with the overflow flag
       although it lies within the legal skew of links 1 to 8. The start goes with the other nine, link 9 is
       late in every crossing and requests a restart, the same leave-out follows it, and link 9 stays out for
       good, flagged sync, while link 0 is framed. The same at phases up to 0.18 word. From phase 0.25 word, and
       at depths 6 and 8, link 0 is left out and the nine are framed. A scratch sweep of the unit bench shows it
       at depth 12 for spreads of 9.5 and 10 words with link 0 1.75 to 2.1 words beyond the skew
     - serious
     - as F10. The early side is every link that arrived as far before the latest, and here it is link 0 alone,
       while the late side holds link 9 and can hold link 8 (commits 902c1c3, 83a17e1 and 5994b95)
     - framing_tb case "nine links spread over N words, link 0 N + 2 words ahead of the latest" at depths 6, 8
       and 12, 4 rx clock phases, and "link 9 12.08 words before link 3, the other nine spread over 9.81 words
       from 2.27 words after it" at depth 12, 8 phases (``make link-test``). On the RTL of 5b016f7 they fail at
       depth 12 at 2 of 4 and 4 of 8 phases
   * - F12
     - Ten links framed at the largest legal skew, link 9 the earliest, and bit 29 of word 1 of link 9's record of
       crossing X inverted, with odd or with even parity. At phase 7 of X - 1 link 9 holds the marker of X with
       word 1 as the second word of its head queue, held_tag_wrong is set, and the marker is dropped. Record X of
       link 9 is discarded, its words are 0 in the copy, its parity flag stays clear, and it contributes again
       from X + 2
     - serious
     - The held-tag drop applies only to a link that is not aligned. An aligned link keeps its marker, and the
       record is delivered, fails the tag check, and sets the parity flag when its parity is odd (commit 902c1c3)
     - framing_tb case "tag bit inverted on link 9 while it holds its marker, at a skew of N words", four variants
       (word 1 or word 2, odd or even parity) at depths 6, 8 and 12 (``make link-test``). On the RTL of 5b016f7
       the two word-1 variants fail at each depth. The word-2 variants pass there too, because word 2 is taken
       into third_accept only in a cycle without a read, and an aligned link reads word 3 of the record before at
       phase 6, so the word-2 term is never set at phase 7 for an aligned link. They stand as guards
   * - F13
     - Alignment model, DEPTH 4, three links: a link within the legal skew gives up the record before the target
       in the hunt at its high threshold and predicts the target while it discards the rest of that record. A
       full holder then ends the wait, and the link reads an arrival of 0 (against 16 and 14 half words), is left
       out as the late side, fails twice with its restart spent, and stays out
     - serious
     - A record given up outside the run counts as the record before the target when the tracker predicts the
       target (commit 642ed70)
     - ``make model`` (alignment_queue, whose rule GIVEN_UP_ARRIVAL is the RTL's), and framing_tb case "record
       before the target given up in the hunt at a full-holder leave-out", 4 rx clock phases at depths 6, 8 and 12
       (``make link-test``). All ten links lie within the legal skew, link 8 is discarding the rest of its given-up
       record when links 0 and 1 become full, and the case checks that link 8 gets no skew_error. On the RTL of
       93fb3f8 it fails at 4 of 4 phases at each depth in Verilator and Icarus (link 8 reads 0 half words against
       22, 26 and 34), and on 642ed70 it passes (16, 20 and 28). In that case links 0 and 1 are left out as the
       full holders and take part again from the start, which the case does not check
   * - F14
     - Alignment model, DEPTH 4, three links 0, 2 and 4 core cycles apart, link 2 at the legal skew and up during
       a target wait. Link 2 holds the marker of the record before the target in the next hunt and gives it up at
       its high threshold, so its marker of the target comes from storage and no start is made. Link 0 becomes a
       full holder. Link 0's last words crossed the synchronizer in 2 cycles and link 2's in 3, so the arrivals
       read 17, 15 and 12 half words, 2 DEPTH - 3 apart. Both sides hold one link, the tie goes to the late side,
       and link 2 is left out and flagged, and fails again with its restart spent. A link DEPTH - 1 words behind
       with the synchronizer delays the other way round reads the same
     - serious
     - The sides are taken 2 DEPTH - 2 half words apart, and 2 DEPTH - 3 apart only where that finds no link and
       not in the first such wait after a framed crossing in which every participating link was good, which
       leaves out the full holders instead (commit 5994b95, the models' BEYOND_FALLBACK and FALLBACK_REPEATED)
     - ``make model`` (alignment_queue passes with the rule, 4,933,730 states, and fails without
       FALLBACK_REPEATED after 3,416,693). No framing_tb case: the unit bench's synchronizers take a fixed 2 cycles.
       The framing_tb cases and the scratch sweep below were run again on 5994b95 with the same results
   * - F15
     - A link within the legal skew whose restart request is spent misses the next start, because its header
       timeout expired while the voter hunted, or because a full holder met it while its tracker was learning
       its prediction after a core reset, a lost marker or a suspect record, so that its arrival read 0 and it
       was left out as the late side. It is then late in every crossing, requests nothing and is never framed
       again
     - serious
     - A link whose tracker does not know its record, or that is past the target because it lost the target's
       marker, has no arrival and is on neither side. A start made
       without a link arms its restart request again, unless the link was left out of it as one side of a
       wait, so a link beyond the skew still restarts the voter at most once after it is left out
     - framing_tb cases rearm_timeout, rearm_lost_marker and reset_learning at depths 6, 8 and 12 (``make
       link-test``), and the lost-marker case of F3, which now requires that link 0 is not on the late side. The
       top-level bench's +test=framing runs its late-link case for link 8 and for link 2
   * - F16
     - A link whose write side is reset in phase 3 or 4 is dropped at phase 6 or 7. The voter no longer counts it,
       but the link still loads record_contribute from its good record, so its record is in the L1 sums and the
       L2 lists while the vote is taken without it
     - serious
     - record_contribute is loaded only for a link that takes part at phase 7
     - framing_tb case link_reset_vote (link reset in phase 3 and in phase 4, accept bits that tell the two
       counts apart) at depths 6, 8 and 12 (``make link-test``)

Open points of the framing repair:

- The framing tests run at unit level (link front ends and voter) with ideal clocks. The new cases have no phase
  drift, and no test models a synchronizer that goes metastable, which the margins of the framing chapter
  (Storage depth and skew) allow for.
- The wrong-tag cases require the link to be aligned again from the fourth crossing after the one without a
  marker. That figure is the testbench's convention and not a figure of the specification.
- held_tag_wrong compares two tag bits, so it finds a prediction one to three crossings off but not one exactly
  four off. A held marker in the run is predicted one to three crossings ahead of the counter (match_ahead) and
  at phase 0 at most LINK_FIFO_DEPTH/4 ahead (too_far_ahead, 1, 2 and 3 at depths 6, 8 and 12), both in the link
  front end, so a record of the current crossing or a later one is at most three crossings from its
  prediction. A record behind the counter can be four off, and no test has such a case.
- Apart from the cases of F10 and F11, the testbench places one link beyond the skew only behind nine others
  within 0.3 word or in two groups, at skews of LINK_FIFO_DEPTH - 0.52 words and more. A link between
  LINK_FIFO_DEPTH - 2 and LINK_FIFO_DEPTH - 0.52 words behind nine close together, and one link ahead of nine
  close together, were checked on the RTL of b41917e only by a scratch sweep of the unit bench (quarter-word steps
  up to LINK_FIFO_DEPTH + 3 words, 8 rx clock phases, depths 6, 8 and 12), which was not repeated on 83a17e1.
- On the RTL of 83a17e1, and again on 642ed70 and 5994b95, a scratch sweep of the unit bench in Verilator placed the nine spread evenly over 0.5 to
  LINK_FIFO_DEPTH - 2 words in half-word steps and link 0 0.25 to 2 words beyond the skew in quarter-word steps,
  behind or ahead of them, at 4 rx clock phases (512, 768 and 1,280 cases at depths 6, 8 and 12). Every case at
  depths 6 and 8 passed, and so did every case with link 0 behind. At depth 12, 12 cases failed, all with the nine
  spread over 9.5 or 10 words and link 0 0.75 to 1.5 words ahead of the latest: both sides hold one link, and the
  latest of the nine (link 9) is left out in place of link 0. In 10 of them links 0 to 8 lie within the legal skew
  as well, so link 9 is beyond the skew of links 0 to 8 just as link 0 is beyond that of links 1 to 9, and the two
  remaining spreads differ by half a word or less, which the arrivals do not resolve. In the other two (spread 10 words, link 0 1.5 words ahead), links 0 to 8 lie over
  10.25 words, within the half word that the arrivals cannot resolve. The nine are framed and link 0 is not in
  those cases only in the test's own convention, so they are listed here and not in the testbench.
- The interface's bound of LINK_FIFO_DEPTH - 1 words after the others (Skew) did not say whether the distance
  counts from the earliest or the latest of the others when they are spread. The interface and framing chapters
  now count it from the earliest of the others for a link after them and from the latest for a link before
  them, so that it is the skew of all ten links, and the cases of F10 and F11 are named that way.
- held_tag_wrong does not look at parity, so a bit 29 corrupted in word 1 or word 2 of the held record of a link
  that is not aligned, and whose marker was predicted correctly, makes the link give up that marker, which costs
  it about one more crossing. The rule acts only in the run, not in the hunt or the target wait.
- The arrival of a link further behind than the record before the target reads half a word, one step below a
  link at the start of that record, so the early side is then formed against that floor. A link that holds the
  marker of the record before the target and has not yet taken it from its head queue reads the same. No test
  places a link so far behind with the others spread.
- A lag between LINK_FIFO_DEPTH - 1.2 and LINK_FIFO_DEPTH - 1 words behind (from about LINK_FIFO_DEPTH - 1.5
  words ahead) is left out or framed depending on the rx clock phase, and a link so left out can join again with
  all ten framed. In the scratch sweep no such case read a stale word.
- The layout and sign-off of the RTL with these rules are recorded in the run records in runs/.

Mutant survivors
----------------

The whole sign-off of run 11 left eight mutants alive, each a change that no bench run noticed. Each is answered
below either by a check in the testbench or by the reason why the specification leaves its change free. Numbers
are those of signoff's draw. Each bench check was seen to fail on a copy of the RTL with its mutant put in by
hand, and every bench run passes on the frozen RTL. Mutants 103 and 108 were put in the same way, and the bench
passes on both, as the reasons below expect.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 30

   * - Mutant
     - Change
     - Effect at the ports
     - Caught by, or reason
   * - 1
     - The first comparator of the last entries in the merge of links 0 to 3 (u_clusters.g_quad[0],
       g_level[0].g_position[3]) reads bit 7 of the second rank as 1 in its equal term
     - Two ranks whose bit 7 is 0 and that differ only below it are not exchanged, so l2_cluster leaves phi order
     - ``+test=align``: full cluster lists with phi inside one aligned block of four values for 16 crossings
   * - 8
     - u_link9's writer clears its storage address to 2 in the link reset handshake, while its pointer restarts
       at index 0
     - The first two words read after a link reset come from the old lap, and set the overflow flag when their
       lap bit is 1
     - ``+test=reset_link``: link 9 reset after 10, 11 and 12 crossings with the overflow flag held strict
   * - 22
     - The clock mux of rx_clk[3] inverts the functional clock
     - None. The falling edge lies inside the window in which the input budget (0.8 to 9.7 ns) holds the word
       that the next rising edge takes, so link 3 acts as a link whose rx_clk phase is half a period earlier
     - rx_clk is asynchronous with a drifting phase, so the specification leaves the phase free (Specification,
       Timing budgets)
   * - 25
     - The voter's set of held tags has tag 1 inverted after link 0's term, so it shows tag 1 whenever no
       other link waits with it
     - A start at any tag but 1 targets the wrong tag or passes through the target state, and frames a
       crossing one to four crossings late
     - ``+test=align``: core resets released at the same word of a record at each of the eight tags must frame the
       same crossing after the same number of cycles
   * - 103
     - u_link0 never sets dropping, so after a drop in the hunt it reports waiting only in the cycle of the drop
     - None. The voter leaves the hunt only when every link waits, and link 0 drops only when it is ahead, so it
       holds its next marker before the latest link receives that crossing's marker. The voter then targets the
       same tag in time for the same fresh marker
     - The start crossing and phase 0 are unchanged (Specification, Framing voter and Storage depth and skew)
   * - 107
     - u_link4 takes the hunt's drop rule in run, so at a high fill it drops every marker it delivers and keeps its
       prediction through a suspect record
     - A link that runs four words ahead keeps the crossing after a record with a bad tag
     - ``+test=align``: a bad tag on link 4, four words ahead, must leave link 4 out of the next crossing
   * - 108
     - The voter's target count after a target wait that ends in the hunt is off by one
     - None. The count is cleared whenever the hunt chooses a target, so its value in the hunt is never read
     - Equivalent (Specification, Framing voter)
   * - 109
     - The voter takes link 2's tag into the set of held tags while link 2 does not take part
     - With link 2 down, a start targets the tag that link 2 predicted last
     - ``+test=align``: the start sweep of mutant 25 repeated with link 2 in reset

The mutant check on the RTL as it stands leaves four survivors in the framing logic, numbered below as in that
draw. The bench check was seen to fail on a copy of the RTL with mutant 102 put in by hand, and all eleven bench
runs pass on the RTL itself. Mutants 104, 105 and 110 were put in the same way, and ``+test=framing`` passes on
each. The framing unit testbench at depths 6, 8 and 12 and a search of several hundred further starts and mid-run faults
on the unit (lost markers, wrong tags, links that jump ahead, fall behind or start beyond the skew) found no
difference at the voter's outputs for 102 and 105, and for 104 only a start one crossing later.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 30

   * - Mutant
     - Change
     - Effect at the ports
     - Caught by, or reason
   * - 102
     - u_link5 never drops in the target and start states, so a marker given up there is discarded as a word
       and the link learns its next prediction from the given-up record
     - A wrong tag in the given-up record leaves link 5 without the marker of T + 1, and the start is made
       four crossings later
     - ``+test=framing``: with link 8 LINK_FIFO_DEPTH words behind the nine, two core resets released at word 1 of
       a crossing with tag 0, the second with a wrong tag in link 5's record of the given-up target, must frame the
       same crossing first after the same delay with nine records (Interface, Storage and head queue and Start)
   * - 104
     - u_link0 never sets dropping, as mutant 103 of the earlier draw
     - After link 0 gives up a record in the hunt, the voter waits for its next marker before it targets, and
       after a leave-out the start can come one crossing later
     - None. The interface fixes the target only once every participating link holds a marker, and link 0 holds
       none between the give-up and its next marker
   * - 105
     - u_link2 never shows full while it is up
     - Link 2 keeps a held marker past LINK_FIFO_DEPTH words in the run and in a target wait that it is left out of
     - None found. The full threshold is seen through the synchronized write pointer, so when the RTL gives the
       marker up its next words are already written again, and both read stale words and flag overflow alike
   * - 110
     - The voter's target count after a target wait that ends in the hunt is off by one, as mutant 108 of the
       earlier draw
     - None. The count is cleared whenever the hunt chooses a target, and the start state leaves in its first
       cycle, so its value in the hunt is never read
     - Equivalent (Specification, Framing voter)

The mutant check on the RTL of 642ed70 and again on 5994b95 (``signoff run --only bench,coverage,mutants``,
build/signoff/bench_main) passes at 28 of 30 and 17 of 20 in control, with the same five survivors, numbered below as
in that draw. 104 and 105 are the
changes of the same numbers above, and 22 that of the first table. 24 and 96 were put by hand into the link front
end of copies of the RTL, so into every link and not link 1 alone, and run in the framing unit testbench at depths 6, 8 and 12 in Verilator, which fails on each (17, 17 and 40
failing lines for 24, 11, 17 and 20 for 96). The top-level bench, which the mutant check runs, has no case that
reaches them, so they stand as survivors there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 30

   * - Mutant
     - Change
     - Effect at the ports
     - Caught by, or reason
   * - 24
     - u_link1 counts as in the record before the target only while it holds, not while its tracker already
       predicts the target (predicted_valid stuck at 0 in in_target)
     - At a full holder, link 1 with the target's marker in storage but not yet in its head queue reads an
       arrival of 0 and can be left out as the late side
     - framing_tb "nine links spread over N words, link 0 N + 2 words ahead of the latest" at every depth. No
       top-level bench case
   * - 96
     - u_link1 loads third_accept in the cycles in which it reads a word, not in those in which it holds
     - A link that is not aligned compares the tag bit of another word than word 2 of its held record, and gives
       up or keeps a held marker wrongly
     - framing_tb held-tag cases at every depth. No top-level bench case
