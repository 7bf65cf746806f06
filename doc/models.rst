Protocol models
===============

Three protocols of the block cross clock domains and decide where data goes: the readout buffer flush
between core_clk and ro_clk, the link reset handshake between each rx_clk and core_clk, and the link
alignment with the framing voter. Each is checked by an explicit-state model written in Murphi and run with
Rumur. The models live in ``model/murphi`` and ``make model`` (``mk/model.mk``) generates, compiles and runs
them. The target fails when rumur is missing, when a model reports an error or an unreached cover, and when a
model gives no result within 300 s. It does not run in CI.

The alignment has two models. ``alignment.m`` follows the first draft with a head register of one word, and
its findings shaped the specification. ``alignment_queue.m`` follows the link front end and the framing voter
as built, with the head queue of two words.

The rules below marked as corrected differ from the protocol as first drafted. The specification and the RTL
take the corrected rules, and each counterexample is listed as a directed test at the end of this document.
The faults Q1 to Q10 found in the RTL's alignment rules are corrected in the RTL.

Running the models
------------------

Rumur 2025.02.02 generates the verifier, which is compiled with ``cc -O2 -mcx16`` and runs on 4 threads.
``alignment_depth5``, ``alignment_late``, ``alignment_wrong_tag``, ``alignment_corrupt_tag``,
``alignment_beyond_late`` and ``alignment_beyond_early`` are copies of ``alignment_queue.m`` with other constants,
which ``mk/model.mk`` writes into the build folder. ``ALIGNMENT_RULES`` sets constants in these models. By default
they check the rules of the RTL, and each rule constant set to false gives the rule before it (``ARRIVAL_LEFT_OUT``,
``ALIGNED_KEEPS``, ``NEARLY_FULL``, ``LOW_LATE``, ``HELD_TAG_DROP``, ``SIDE_LEFT_OUT``, ``AHEAD_DROP``,
``TARGET_AFTER``, ``ARM_FRAMED``, ``HOLDER_LIMIT``, ``FULL_FIRST``, ``TARGET_GUARD``, ``DROP_TEACHES``,
``FAILURE_KEPT``, ``LATE_BEHIND``, ``FULL_LEFT_OUT``, ``GIVEN_UP_ARRIVAL``, ``BEYOND_FALLBACK`` and
``FALLBACK_REPEATED``, described with their faults below). ``SIDE_LEFT_OUT`` and ``LOW_LATE`` take effect only with
``ARRIVAL_LEFT_OUT=false``, and ``FALLBACK_REPEATED`` only with ``BEYOND_FALLBACK``. ``FALLBACK_OUTNUMBERED`` is a
candidate rule for the second part of Q10 that the RTL does not take, false by default. ``AHEAD_LIMIT`` sets the ahead limit (DEPTH/4 by default) and ``BEYOND``
the distance between the two sides at a full holder (2·DEPTH-3 half words). ``alignment.m`` is not in the default
list and runs with ``make model MODEL_NAMES=alignment``.

The table gives the results with the rules of the RTL of commit 5994b95. Every model passes.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - result
     - run time
   * - ``flush.m``
     - 4-word buffer, 2-word records, pointers modulo 8
     - pass, 39,196 states, 782,032 rules fired
     - 1 s
   * - ``link_reset.m``
     - write pointer modulo 8
     - pass, 15,484 states, 99,019 rules fired
     - below 1 s
   * - ``alignment_queue``
     - 3 links, DEPTH 4, skew up to 2 words in range
     - pass, 4,933,730 states, 12,409,760 rules fired
     - 166 s
   * - ``alignment_depth5``
     - 3 links, DEPTH 5, skew up to 3 words in range
     - pass, 6,598,509 states, 16,458,392 rules fired
     - 215 s
   * - ``alignment_late``
     - 3 links, DEPTH 7, one link 5 words late
     - pass, 44,488 states, 102,268 rules fired
     - 1 s
   * - ``alignment_wrong_tag``
     - 3 links up from the start, DEPTH 5, skew up to 3 words, one record with a wrong tag after a lost marker
     - pass, 2,452,418 states, 6,585,660 rules fired
     - 77 s
   * - ``alignment_corrupt_tag``
     - as ``alignment_wrong_tag``, the marker before the wrong tag kept
     - pass, 2,938,176 states, 7,939,164 rules fired
     - 96 s
   * - ``alignment_beyond_late``
     - 3 links, DEPTH 5, one link 4 to 5.5 words late
     - pass, 414,816 states, 1,085,328 rules fired
     - 13 s
   * - ``alignment_beyond_early``
     - 3 links, DEPTH 5, one link 4 to 5.5 words early
     - pass, 267,570 states, 691,928 rules fired
     - 8 s
   * - ``alignment.m``
     - 3 links, DEPTH 4, one-word head register
     - pass, 3,167,152 states, 25,930,848 rules fired
     - 103 s

``make model`` with the default list took about 11 minutes, generation and compilation included, while the top-level
bench and the unit bench shared the machine. ``alignment_depth5`` comes closest to the limit of 300 s. In another run at
a load average of 18 to 27 on 15 cores it took 260 s, with the same states. ``alignment.m`` is outside the default
list and was not run for this table, so its row gives an earlier result.

Some rules of the RTL were also run at their earlier value, to see that the checks are not vacuous. The rows with
``ARRIVAL_LEFT_OUT=false`` were run with ``GIVEN_UP_ARRIVAL=false``, which has no effect with that setting, and the
other rows with every other rule as in the RTL.

.. list-table::
   :header-rows: 1

   * - model and setting
     - result
   * - ``alignment_queue`` with ``GIVEN_UP_ARRIVAL=false``
     - fails "link in range fails again after its restart" (first part of Q10) after 3,402,685 states
   * - ``alignment_beyond_late`` with ``ARRIVAL_LEFT_OUT=false``
     - fails the framing bound (Q8) after 361,930 states
   * - ``alignment_beyond_early`` with ``ARRIVAL_LEFT_OUT=false``
     - fails the framing bound (Q8) after 740,076 states
   * - ``alignment_queue``, ``alignment_depth5``, ``alignment_late`` and ``alignment_wrong_tag`` with
       ``ARRIVAL_LEFT_OUT=false``
     - pass, 2,395,868, 4,071,404, 41,210 and 2,373,998 states
   * - ``alignment_corrupt_tag`` with ``ALIGNED_KEEPS=false``
     - pass, 2,131,007 states
   * - ``alignment_beyond_late`` and ``alignment_beyond_early`` with ``FULL_FIRST=false``
     - fail the framing bound after 2,066,788 and 434,768 states
   * - ``alignment_beyond_late`` and ``alignment_beyond_early`` with ``ARM_FRAMED=false``
     - pass with the same states as with the rule
   * - ``alignment_beyond_late`` with ``NEARLY_FULL=false``
     - fails the framing bound after 531,068 states
   * - ``alignment_beyond_early`` and ``alignment_depth5`` with ``NEARLY_FULL=false``
     - pass, 249,065 and 6,565,995 states
   * - ``alignment_queue`` with ``ARRIVAL_LEFT_OUT=false`` and ``ALIGNED_KEEPS=false``
     - pass, 2,392,814 states, 6,062,184 rules fired
   * - ``alignment_queue`` with ``ARRIVAL_LEFT_OUT=false``, ``ALIGNED_KEEPS=false`` and ``NEARLY_FULL=false``
     - fails "links align" (Q9) after 2,552,100 states
   * - ``alignment_queue`` with ``ARRIVAL_LEFT_OUT=false``, ``ALIGNED_KEEPS=false`` and ``LOW_LATE=false``
     - fails "start from the hunt withdrawn" after 947,812 states
   * - ``alignment_wrong_tag`` with ``ARRIVAL_LEFT_OUT=false``, ``ALIGNED_KEEPS=false`` and ``HELD_TAG_DROP=false``
     - fails "word read after it was overwritten" after 691,595 states

The leave-out by arrival is therefore needed by the beyond-the-skew models only. The last three rows were run on the
model without ``ARRIVAL_LEFT_OUT`` and ``ALIGNED_KEEPS``, which reached the same states and rules in
``alignment_queue`` as the model with both set to false, so they stand for that setting. The rule variants of Q1 to Q7
other than ``FULL_FIRST`` and ``ARM_FRAMED`` were not run against the model as it now stands.

Common modelling
----------------

Every synchronizer is modelled as a delay of one or two steps of the receiving side, and the steps of two
asynchronous sides interleave arbitrarily. A level that changes back before the receiving side samples it can
be missed. A pointer that changes by more than one Gray count in one step of its own side is sampled as a
mixed code for one step, and any use of a mixed code is an error. A pointer that changes by one count per
step is sampled as an old or the new value. Resets of either side are asserted and released at any point.

The two handshake models check deadlock in two ways. After the last reset is released, a round ends when both
sides have taken at least one step, and the handshake must bring both sides back to normal operation within a
fixed number of rounds. Rumur's liveness property also requires that normal operation can be reached from
every state. In each model a message that a state does not expect is an error, so every combination that can
arrive is either handled or shown to be unreachable.

Readout buffer flush
--------------------

``flush.m`` contains the core side (normal operation, waiting for flush_done high, waiting for flush_done
low), the ro side (running, sending a record, flush_done raised, the resume wait of 2 ro cycles, waiting for
flush_request after an ro reset), the three handshake signals with their synchronizers, both pointers with
their synchronizers and a ghost state per buffer word (free, written, published). Data values are not
modelled. ro_ready is chosen freely in every ro cycle and the core writes a word whenever it chooses to and
there is space.

The model checks that the ro side never reads a word that is not published in the current epoch, that the
core never overwrites a published word that is unread, that an offered word stays offered until it is
taken, that a record that has started is finished after a core reset, that both pointers are 0 whenever
either side resumes, that no pointer is used while it holds a mixed code, and that the handshake completes.
The longest completion is 10 rounds after the last reset release.

It leaves out the lost and discarded record counters, the copy engine that produces the records and records
longer than 2 words.

Corrected rules
^^^^^^^^^^^^^^^

F1. The synchronized write pointer advances by exactly one count per core cycle. The core keeps an internal
write pointer and the end of the last complete record, and the published pointer steps toward that end, one
count per cycle. The ro side starts a record only when the synchronized fill (published write pointer less
read pointer) holds the whole record, so a record still becomes visible whole. Publishing a whole record in
one cycle moves the Gray count by the record length and the ro side can capture a mixed code.

F2. A flush_request seen high during the ro side's resume wait restarts the flush at once. The ro side
clears its read pointer again (0 to 0) and raises flush_done. This happens when the core is reset after it
lowered flush_request.

Decided
^^^^^^^

The core ignores flush_needed while it waits for flush_done low and acts on it after it resumes. A core reset
holds the internal and published write pointers, and only the handshake clears them. The synchronizer flops
of flush_done and flush_needed are reset by the core reset, the synchronizer flop of flush_request by the ro
reset. The ro side's resume wait is needed, because the write pointer clear and the fall of flush_request can
arrive one ro cycle apart. One ro cycle is enough in the model, and 2 are kept.

Link reset handshake
--------------------

``link_reset.m`` contains the rx side (down, cleared, running), the core side (synchronizer settling after a
core reset, link down, the 2-cycle wait before the rebase, participating), link_down and link_down_seen with
their synchronizers and the write pointer with its synchronizer. The write pointer starts at any value, as a
flop without reset does. FIFO data is not modelled.

The model checks that the core never rebases onto a write pointer that is changing by more than one count or
is sampled as a mixed code, that a participating core never uses such a pointer, that the rx side never sees
link_down_seen high while it is running and that the link always comes back. The longest recovery is 10
rounds after the last reset release.

Corrected rules
^^^^^^^^^^^^^^^

L1. After it clears the write pointer and lowers link_down, the rx side writes nothing until it sees
link_down_seen low. It then starts writing. A repeated rx reset before that point clears the pointer from 0
to 0. When the rx side starts writing at once, a second rx reset that follows within the core's wait sees
the old link_down_seen still high and clears a non-zero pointer while the core rebases onto it.

L2. A core reset does not raise link_down_seen, which resets to 0. The core raises link_down_seen only when it
has seen link_down high. A link_down_seen raised by a core reset is taken by the rx side as an
acknowledgement of a later link_down that the core never saw.

L3. The core's link_down synchronizer resets to 1 (link down). For the first 2 core cycles after a core reset
the core does not act on it. The model shows the same fault as L2 when the core acts on the reset value.

L4. The rx side's link_down_seen synchronizer is reset by the rx reset (to 0), so that after an rx reset only
a value sampled after that reset counts.

Decided
^^^^^^^

A link_down seen high during the core's 2-cycle wait sends the core back to the link-down state and raises
link_down_seen again. A 1-cycle wait after link_down low would already be enough in the model, and 2 cycles
are kept.

Link alignment with a one-word head register
--------------------------------------------

``alignment.m`` steps the whole link front end and the voter one core cycle at a time. Each link has its
writer (one word every 2 core cycles, no back-pressure), a DEPTH-entry storage, the synchronized write pointer
with a delay of 2 or 3 core cycles chosen for each word, the head register, the tag tracker with its
prediction, the header timeout and the restart bookkeeping. The voter has HUNT, TARGET and RUN with the tag
choice, the phase and the low three bits of the crossing counter. The words carry their crossing number modulo
8 and their position, and the tag bits are taken from the crossing number.

The starting states cover every arrival offset of the links from 0 to 9 core cycles (up to 4 words and the
rx clock phase) and every position within a record. A link can start down (in link reset) and come up at any
later cycle, once per run, and link 0 can be silent (up, but sending no markers). A skew is in range when the
links' arrival times differ by at most 2(DEPTH-2) core cycles, that is DEPTH-2 rx periods including the rx
clock phase.

The model checks that the good records of every framed crossing hold the same crossing, each of its four
words in order, and no overwritten word, for every start. It checks that no write pointer laps a
participating link's read pointer twice. For in-range skews it checks that no overwritten word is used after
all links had been aligned once, that every participating link is good at a framed crossing within 80 core
cycles of the start or of a link coming up, and that a link that has used its restart is aligned at the next
attempt. Covers confirm that a link coming up late ends aligned, that an out-of-range link is framed out,
that overwritten words reach a record and are caught, that a silent link is left out and that restarts
happen. With the phase-0 tag prediction check removed, the ownership check fails, so it is not vacuous.

The model leaves out the following. The head register holds one word, and the head queue of two words is
modelled in ``alignment_queue.m`` only. DEPTH is 4 against 6 to 12 in the RTL, there are 3 links against 10, the
header timeout and the TARGET wait are 16 cycles against 32, and crossing numbers are kept modulo 8 only. A
link never goes down once it is up. Out-of-range skews and a silent link are only checked with all links up
from the start. Link masks, parity errors and walking-pattern errors are not modelled, and the rx clock phase
drift is represented by the per-word synchronizer delay only. A storage word read in the cycle that it is
rewritten is treated as overwritten, with its new wrap bit. The phase-7 tag check never decides in the model,
because the prediction is exact when no bit is corrupted. The voter is that of the first draft, without the
target of the tag after the newest (Q4) and the rules of Q6 and Q7, which the head queue model checks. A
realigning link holds only the marker of the next crossing, so the ahead limit of the RTL, which is 1 at DEPTH 4,
has nothing to drop and is not modelled.

Corrected rules
^^^^^^^^^^^^^^^

A1. TARGET has a storage guard. TARGET ends as soon as a link holding T reaches a synchronized fill of DEPTH.
The voter then starts with the links holding T if they are a majority of the participating links, else it
returns to HUNT. Without the guard a link holding T waits up to the TARGET timeout, which is 16 words at 32
cycles and more than the storage.

A2. The header timeout counter is cleared in every cycle in which the head register holds a marker, not only
when a marker leaves it. A link holding its marker on the voter's order (HUNT, TARGET, or waiting for phase 0
while realigning) otherwise times out and stops participating.

A3. A link restarts the voter. A participating link that has a valid tag prediction and is not good at 2
consecutive phase 7s makes the voter return to HUNT after that crossing's output. Each link can cause one such
restart, and the right is restored when the link is good once or comes up again. Crossings in which the link
has no valid prediction do not count. Without this rule a link that comes up 2 words later than the others
reaches its head register after phase 0 in every crossing and stays out, since 2 good links of 3 keep the
crossings framed.

A4. The start needs a fresh arrival. Phase 0 must come exactly 2 cycles after the last marker became
readable. The voter starts (in HUNT or TARGET, every participating link holds T) only if one link holding T
loaded its marker into the head register in the previous cycle, in the cycle in which the marker became
readable (the synchronized write pointer had just advanced) and as the only readable word (synchronized fill
of 1). Otherwise every holding link drops one record, T advances by one, and the check repeats. When the
links already hold their markers, after a restart, after record drops or after a silent link timed out,
phase 0 lands late and the earliest in-range link overflows.

A5. A holding link drops a record when its synchronized fill reaches DEPTH, in HUNT, in TARGET (A1) and while
realigning (A7). Only full links drop. The voter's decision in a cycle in which every participating link
holds a marker comes before these drops. With the threshold at DEPTH-2 the earliest link at a skew of DEPTH-2
words reaches it one cycle before the latest link holds, because the synchronizer jitter spreads its fill at
that cycle over S-1 to S+1 words, and the two links then drop in turn without end.

A6. Overwritten words are detected by a wrap bit. Every storage entry stores the write pointer's wrap bit
(the pointer runs modulo 2·DEPTH and the bit is set from DEPTH on). A word read with a wrap bit unequal to the
read pointer's wrap bit has been overwritten. Its record is not good, it is never taken as a marker, and it
invalidates the tag prediction until the next complete record. The synchronized fill lags the true fill by up
to 2 words, so a check of the synchronized fill at DEPTH misses overwritten words and a check at DEPTH-2 fires
on links that are in range.

A7. A realigning link that holds its marker for the next crossing drops it when its synchronized fill reaches
DEPTH. Without the guard a link that is early by a record or more holds for up to 8 cycles, and its write
pointer laps the read pointer twice, which the fill and the wrap bit can no longer detect.

A8. After a drop in HUNT or TARGET, the next marker's prediction is the dropped marker's prediction plus one. The
tag bits of the dropped record are not used, because it can hold overwritten words. A record dropped while
realigning in RUN is passed to the tracker like any other, so its own words give the next prediction (Q5). With
exact tags in the model both give the same prediction.

A9. The skew that the FIFO absorbs is a difference of arrival times of at most DEPTH-2 rx periods, with the rx
clock phase included. Links DEPTH-2 whole words apart whose rx clocks differ in phase by one core cycle or more
are not absorbed: the earliest link's word 1 is rewritten in the cycle of phase 0 in steady operation, so the
link is never good (model run with 2(DEPTH-2)+1 core cycles counted as in range). The requirement's skew of the
depth less two words therefore holds when it is measured in time.

Decided
^^^^^^^

The head register is reloaded on the edge that consumes it, so word k leaves the storage at phase 2(k-1). The
margin sum depends on this. When every participating link holds the same T in HUNT, the voter goes to RUN
directly, without a TARGET cycle, because every cycle of delay costs the earliest link half a word of margin.
Phase 0 is the cycle after the voter sees all holders, which is 2 cycles after the last marker became
readable. Links outside the vote (timed out) keep draining their storage, so that a marker clears their
timeout again.

The RTL takes these rules with four differences, which ``alignment_queue.m`` checks. A wait that a full holder
ends (A1) returns to the hunt and leaves out one side, instead of starting at once, and the voter sees a holder as
full at DEPTH-1 (Q9). The hunt (A5) drops at a fill of
DEPTH-2 taken from the previous cycle, and a dropping link reports the next tag. The start has a cycle of its own
(phase 7), so phase 0 comes 2 cycles after the latest marker became the head word, and a full holder withdraws
it. Where the held tags differ, the target is the tag after the chosen one.

Link alignment with the head queue
----------------------------------

``alignment_queue.m`` steps the link front ends and the framing voter one core cycle at a time with the rules and
registers of the RTL. Each link has its writer (one word every 2 core cycles, no back-pressure), a storage of DEPTH
slots, the synchronized write pointer with a delay of 2 or 3 core cycles chosen for each word, the head queue of
two words with a stale flag for each word, the fresh-marker registers, the tag tracker (position, forced
prediction, tag bits and predicted tag), the dropping register, the accept bit of the third stored word with its
valid flag, the header timeout and the record and restart registers. The voter sees a link as full at a fill of
DEPTH-1 in the same cycle (link_full). The link's own full threshold is DEPTH, used one cycle later in the target,
start and run states, and its high threshold is DEPTH-2, used one cycle later in the hunt. Each link also has its
arrival against the target record (link_words). The voter has the hunt,
target, start and run states, the target tag over holding and dropping links (the tag after the newest, else after
the lowest, where the tags differ), frame_skip, the target count with its restart at a new holder, the mask of
links left out (also the holders of a target that found no majority, EXCLUDE_HOLDERS), the holders and the holder
majority of the previous cycle, the side that a full holder's wait leaves out with the hunt cycles still to go before
it is left out, the phase and the low three bits of the crossing counter. The
header timeout and the target wait are 32 cycles as in the RTL. Words carry their crossing number modulo 8 and
their position. A word is stale when its slot was written again before it was read, and the lap bit shows an odd
number of rewrites only, as in the RTL.

The arrival follows the RTL. A link that holds the target or predicts it counts 4 words for the record before and adds
its head queue and its synchronized fill. A link within the record before the target (position 1 to 3 with the
prediction of the tag before the target) counts its position in place of the 4. So does a link within a record that
it gave up outside the run, whose prediction already names the target (Q10). Any other link reads 0. The register
holds twice that count, plus 1 when the count did not step in the cycle before. The model steps one core cycle at a
time and its writer sends one word every two cycles, so the half-word bit has the meaning it has in the RTL, and since
each word crosses in 2 or 3 core cycles, the arrivals of two links can differ from their skew by half a word either
way. A full holder records the arrivals and the side to leave out, and the hunt leaves the side out in its fourth
cycle and decides nothing in the three cycles before, as the RTL's pipeline does. The arrivals are kept only outside
the run and while a link has a synchronized fill of DEPTH-3 or more, because a holder shows link_full at a fill of
DEPTH-1, two cycles later at the earliest, and an assertion checks that a full holder never finds an arrival that was
not kept.

The starting states are those of ``alignment.m``. Link 0 arrives first, links 1 and 2 arrive 0 to 2·DEPTH+1 core
cycles later, the first word can be at any position of a record, a link can start down and come up once at any
later cycle, and link 0 can be silent. A skew is in range when the arrival times differ by at most 2(DEPTH-2)
core cycles. ``alignment_late`` starts links 0 and 1 together at DEPTH 7 and brings link 2 up at any later cycle,
5 words after them. ``alignment_beyond_late`` starts links 0 and 1 within one core cycle and link 2 4 to 5.5 words
after them at DEPTH 5, all up from the start, and ``alignment_beyond_early`` starts link 0 4 to 5.5 words before
links 1 and 2, which lie within 1.5 words of each other.

``alignment_wrong_tag`` (``WRONG_TAG``) starts every link up at every skew of DEPTH 5 and lets one link, at any
point of the run after every link has been good once, send one record without its marker followed by one record
whose accept bits carry the tag of a crossing 1, 2 or 3 later, as in the directed test of Q5. The prediction is
then wrong by that many crossings. The parity of both records is even, and every later record is clean.
``alignment_corrupt_tag`` (``MARKER_LOST=false``) is the same with the marker of the record before kept, so that an
aligned link predicts the record with the wrong tag and holds its marker at phase 7.

.. list-table::
   :header-rows: 1

   * - check
     - kind
     - starting states
   * - the good records of a framed crossing hold the same crossing
     - assertion
     - all
   * - a good record holds its four words in order and none of them is stale
     - assertion
     - all
   * - no write pointer of a link that is up passes its read pointer twice
     - assertion
     - all
   * - no stale word is delivered once every participating link has been good at one framed crossing
     - assertion
     - in range
   * - a link that has used its restart does not fail two crossings in a row
     - assertion
     - in range
   * - no link holds a marker more than AHEAD_LIMIT crossings ahead of the counter at phase 0
     - assertion
     - in range
   * - every participating link is good at one framed crossing within 120 core cycles (140 at DEPTH 5, 160 at
       DEPTH 7) of the start or of a link coming up
     - invariant
     - in range
   * - the two links within the skew are good at one framed crossing in every 240 core cycles
     - invariant
     - ``alignment_beyond_late`` and ``alignment_beyond_early``
   * - a held marker is dropped on its tag bits only when its prediction differs from its record's tag
     - assertion
     - all
   * - the link with the wrong tag requests no restart before it is good again at a framed crossing
     - assertion
     - ``alignment_wrong_tag`` and ``alignment_corrupt_tag``, in range
   * - every participating link is good at one framed crossing within 140 core cycles of the wrong tag
     - invariant
     - ``alignment_wrong_tag`` and ``alignment_corrupt_tag``

The fourth check covers every word that enters a head queue (``EVERY_READ``, false limits it to delivered
words). Covers confirm that a link
coming up late ends aligned, that an out-of-range link is framed out, that a stale word reaches a head queue,
that a silent link is left out, that a restart is requested, that a link is left out of a start, that a record
is given up in the hunt and that the target moves on. In ``alignment_late`` only the first cover and the
restart apply. In ``alignment_wrong_tag`` a cover confirms that a held marker is dropped on its tag bits alone, and
the ahead-limit assertion is not checked on the link with the wrong tag until it is good again, because a wrong
prediction can point past the limit. In ``alignment_corrupt_tag`` a cover confirms instead that an aligned link holds
the marker of the record with the wrong tag at phase 7.

The following checks of vacuity were made on the model before the rules of Q9 and the held-tag drop and were
not run again. Without the dropping report the hunt cycles forever (links 0 and 1 together, link 2 three core
cycles later). With a head queue of one word, a link in range fails again after its restart. With the
fresh-marker condition removed no check fails at DEPTH 4 or 5, so the model does not show that rule to be needed.
With ``TARGET_AFTER=false`` alone ``alignment_depth5`` fails the check on every read (Q4), and with
``TARGET_GUARD``, ``HOLDER_LIMIT``, ``FULL_FIRST`` or ``ARM_FRAMED`` false alone the default models passed, so the
model shows the rule of Q4 to be needed and not those four, which the directed tests of Q1, Q5 and Q6 and the
reasons given with each rule support. With ``AHEAD_LIMIT=0`` ``alignment_depth5`` fails the ahead-limit assertion
(link 0, 2 to 2.5 words earlier than links 1 and 2, comes up while they run, learns its tag from one record and
holds the marker of the next crossing at phase 0), while ``alignment_queue`` passes, because at DEPTH 4 no link
within the skew holds any marker ahead at phase 0 (k < DEPTH/4 in the framing chapter).

The model confirms the following rules of the RTL. The hunt threshold of DEPTH-2 with the
dropping report does not livelock at a skew of DEPTH-2. The two-word queue delivers every word of an in-range
link before it is written again. The three-crossing window and the drop at full while realigning keep every
write pointer within two laps.

link_full stays combinational. With the full threshold registered, so that the voter sees it one cycle later in
the target state, the models pass, but the directed test of Q1 fails at DEPTH 6, 8 and 12. A holder one word
behind the full holder is not full at the leave-out and then reads its next word one cycle later, after it was
written again.

The model leaves out the following. A link never goes down once it is up. Masks, parity and walking-pattern errors,
the accept vote, error flags, sync and accept errors and the record bus are not modelled, so the suspect rule of the
tracker is exercised by stale words and tag errors only. Tag bits are wrong only in ``alignment_wrong_tag`` and
``alignment_corrupt_tag``, in one record of one link per run, after a record whose marker is lost or kept, and only by
1 to 3 crossings. At DEPTH 5 the ahead limit is 1, so a prediction 2 or 3 crossings ahead is also dropped at phase 0
by the limit, and the case of a wrong prediction held within a limit of 2 or 3 (DEPTH 8 to 12) is represented only by
the prediction 1 ahead within the limit of 1. The third stored word is kept as the word itself and its accept bit is
taken from its record's tag when it is used, which gives the same bit as the RTL's flop. DEPTH is 4, 5 and 7 against 6
to 12, there are 3 links against 10, and crossing numbers are kept modulo 8 only. The Gray code is not modelled, its
lag is. The rx clock phase drift is represented by the per-word synchronizer delay only, and a slot read in the cycle
that it is rewritten counts as stale. Out-of-range skews and a silent link are checked only with all links up from the
start, a link more than a record late only at DEPTH 7 with one skew, and a link beyond the skew only at DEPTH 5 with 3
links, where each framed crossing needs both other links good. In the RTL a link whose last marker came without a
valid prediction, after it came up or timed out, compares a prediction left from before with the tag before the
target. The model has no such value and lets the link read 0 until it has a prediction.

Faults of the first RTL rules
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Q1. A leave-out at a full holder can repeat forever. Links 1 and 2 hold the target T in the target state when
link 0 comes up. Link 0 has no valid prediction for up to two records, so links 1 and 2 wait until their storage
is full. The wait then ends with a majority of holders, link 0 is left out and the target moves to T+1 with
frame_skip. Links 1 and 2 give up T, but their storage has already been written again, and the words they read
next are stale, the marker of T+1 among them. Their prediction becomes invalid and no link can hold T+1. The next
wait ends at a full holder without a majority, the voter returns to the hunt, and the same pattern starts again.
At DEPTH 5, with links 0, 1 and 2 arriving 0, 1 and 2 core cycles apart and every synchronizer delay at 3 cycles,
the state repeats every 48 core cycles. A full threshold cannot end a wait before the storage is overwritten,
because the synchronized fill lags the writes by up to two words. Corrected rule (``FULL_LEFT_OUT``): the
leave-out also leaves out every holder whose storage is full, so the links left out are participating &
~(holders & ~link_full) instead of participating & ~holders. With this rule the model passes at DEPTH 4 and 5. In
the RTL a full holder ends the wait ahead of the time limit (Q6), so the time limit never finds one, and
``FULL_LEFT_OUT`` matters only with ``FULL_FIRST=false``.

Q2. A link that comes up more than a record late is never realigned. This needs DEPTH 7 or more. Links 0 and 1
are aligned and link 2 comes up 5 words (10 core cycles) after them, which is in range at DEPTH 7. Its marker of
crossing C reaches the head during crossing C+1, so its predicted tag is one behind the counter. It is neither
the current tag (no late marker) nor one of the next three, and the link discards it without a failure, in every
crossing. It never requests a restart, links 0 and 1 keep the crossings framed, and link 2 stays out (the state
repeats every 8 cycles). When the marker arrives at the boundary between phase 7 and phase 0, synchronizer
delays of 2 and 3 cycles in turn put it at phase 7 of one crossing and at phase 0 of the crossing after next, so
the crossing in between has no failure and two failures in a row never happen. Corrected rule, in two parts that
are both needed (each alone fails in the model) and taken by the RTL. A marker whose predicted tag is 1 to 4
crossings behind the counter counts as a late marker (``LATE_BEHIND``, late_marker also for head_marker &&
predicted_valid && ahead[2]). At phase 7 a link keeps failed_last through a crossing in which it neither fails
nor has a good record (``FAILURE_KEPT``). At DEPTH 6 a link 4 words late has its marker by phase 7, and the same
case passes with the first rules.

Q3. A link left out of a start can hold a marker without a storage guard. The voter ends a wait at a full holder
only for participating links, so a link that was left out and then holds the new target's marker holds it for the
rest of the wait, up to 32 cycles. At DEPTH 4, with links 0, 1 and 2 arriving 0, 0 and 4 core cycles apart, every
synchronizer delay at 3 cycles and link 0 coming up in the target state, link 2 is left out, holds, and its write
pointer passes the read pointer twice (9 unread words in 4 slots). The lap bit then shows overwritten words as
valid. With the change of Q1 the model no longer reaches this at DEPTH 4 or 5, with the rules of the RTL either.
It reaches it again at DEPTH 4 when drops in the target state learn their tag from the dropped record, a variant
of Q5 that the RTL does not take. Corrected rule (``TARGET_GUARD``), taken by the RTL as a guard of its own: a link
that holds the target's marker in the target or start state drops it once its own full threshold (of the previous
cycle) is reached, whether it takes part or not.

Q4. At the largest skew a link in range reads a stale word when a start is repeated. At DEPTH 5, links 0, 1 and
2 arrive 0, 4 and 6 core cycles apart and link 2 comes up in the target state. The start is made without link 2,
which is then late twice and requests a restart. In the hunt that follows, link 2 holds an older record than links
0 and 1 while its storage fills behind it. The voter targets the newer tag T and link 2 discards its record at one
word per cycle, so its marker of T is already stored when it reaches it and is not fresh. Every link holds T and
none is fresh, the target moves to T+1, and link 0, three words before link 2, reads a stale word and sets its
overflow flag. Corrected rule (``TARGET_AFTER``), taken by the RTL: where the held tags differ, the target is the
tag after the newest (after the lowest where no tag is newest). Link 2 then discards its stored records and reaches
the target as it arrives, fresh, and links 0 and 1 give up T at once. With the check on every read, the model
passes at DEPTH 4 and 5 and in ``alignment_late``, and without the rule it fails at DEPTH 5 as above.

Q5. A wrong but valid prediction is carried from give-up to give-up. A link whose prediction points one to three
crossings ahead holds each marker in run until its storage is full, drops it and predicts the dropped prediction plus
1, so it stays ahead, is never aligned and never fails. Corrected rule (``DROP_TEACHES``), taken by the RTL: a marker
dropped in run starts a record like any other, whose words give the next prediction. Drops in the hunt, the target and
the start state keep the dropped prediction plus 1. Those states end in a delivery, whose tag bits are checked, or in
the run, and a holder one word behind a full holder can read a stale word after a leave-out, which would lose it the
next target if its drop learned from the record. A wrong prediction within the ahead limit still holds its marker
through as many phase 0s as it is ahead, and the records that arrive meanwhile leave a backlog that makes the link
late or stale. Corrected rule (``HELD_TAG_DROP``), taken by the RTL: a link that is not aligned in the run also drops
a held marker when word 1 (the second word of the head queue) or word 2 (the oldest stored word, sampled while the
queue is full and still) carries a tag bit that differs from the prediction. Tags 1 to 3 crossings off always differ
in these two bits. In ``alignment_wrong_tag`` with ``HELD_TAG_DROP=false``, a link loses one marker and then learns a
tag one crossing ahead, with the three links at equal skew. It holds the next marker through phase 0 for the predicted
crossing, its storage fills meanwhile, and it reads a word that was written again. With the rule the link drops that
marker once word 1 is in the head queue and learns the tag from the record, and the model finds every link good again
within its bound, with no restart. ``alignment_wrong_tag`` was not run with ``DROP_TEACHES=false``. The RTL limits the
drop to a link that is not aligned (``ALIGNED_KEEPS``), because an aligned link's last record confirmed the
prediction, so that the bits mark a corrupt record, which is delivered and fails its tag check.
``alignment_corrupt_tag`` passes with and without the rule, because a record that an aligned link gives up is no error
in the model, so the model does not show the rule to be needed.

Q6. A late link a little beyond the absorbable skew stops framing of all links. The others hold the target and
fill while they wait for it. Where the late link's marker arrives in the cycle before the others become full, the
start is made with their storage written again, the crossing has a good record on the late link only, and the
voter restarts. Where the others become full first, the leave-out takes every full holder, which can be every
link but the late one, and with the late link alone left the wait ends and the exclusions are cleared. A good
record in the unframed crossing also arms the late link's next restart. Corrected rules (``FULL_FIRST`` and
``ARM_FRAMED``), taken by the RTL. The full-holder check comes ahead of the start, and a start is withdrawn in its
own cycle when a holder is full. The wait then returns to the hunt, which leaves out one side of the wait (Q8).
Exclusions accumulate across the hunts of one start. A good record arms another restart only in a framed
crossing. With ``FULL_FIRST=false`` both beyond-the-skew models fail their framing bound, and with
``ARM_FRAMED=false`` they pass, so the model shows the first rule to be needed and not the second. The directed test
with one link six words late at DEPTH 6 shows both to be needed.

Q7. The time limit of a wait makes a holder close to full give up the target. With the target one record later
(Q4), the directed test of Q1 at DEPTH 12 reaches the 32-cycle limit one cycle before link 1 becomes full, and link
1 reads a stale word after giving up. Corrected rule (``HOLDER_LIMIT``), taken by the RTL: the limit counts from
the choice of T and again from each cycle in which a link begins to hold T. A holder whose words arrive becomes
full within the limit, so the limit only ends a wait whose holders have stopped or that has none. The model has
DEPTH 4 to 7, where a holder becomes full long before the limit, and does not reach Q7.

Q8. With one link beyond the absorbable skew, the two other links are not always framed. The first leave-out at a
full holder (``SIDE_LEFT_OUT``, with ``LOW_LATE`` of Q9) takes for the late side the links that did not hold or,
where every link held, the holders that are neither full nor at the high threshold of the previous cycle. It leaves
out the late side when that is not empty and the other links that took part are a majority of them, and the full
holders otherwise. With that rule (``ARRIVAL_LEFT_OUT=false``) both beyond-the-skew configurations fail their framing
bound, and with 3 links either failure comes from a leave-out in which one of the two links within the skew goes
with the link beyond it. With 3 links two links are a majority of the wait, so the link beyond the skew and one link
within it can outvote the third.

In ``alignment_beyond_late`` (links 0, 1 and 2 arriving 0, 1 and 8 core cycles apart) the pattern repeats every 72
core cycles. Links 0 and 1 hold the target and link 2's marker arrives fresh in the cycle in which link 0 reaches
DEPTH-1. Link 1, one word below link 0, was below the high threshold in the cycle before, so the late side is links
1 and 2, the rest (link 0) is no majority, and link 0 is left out as the early side. Links 1 and 2 start. Link 0
holds the target on its own full threshold of DEPTH, which lags the writes, rejoins at the start with its storage
written again and reads stale words, so that link 0 is never good with link 1.

In ``alignment_beyond_early`` (links 0, 1 and 2 arriving 0, 8 and 10 core cycles apart) the pattern repeats every 70
to 72 core cycles. Link 0 becomes a full holder while link 2 does not yet hold, link 2 is the late side and links 0 and 1
are a majority of 3, so link 2, one word behind link 1, is left out. In the next wait link 0 is full again with
link 1 below the high threshold, link 1 is the late side of 2 links and no rest is a majority, and link 0 is left
out. Link 1 starts alone, link 0 rejoins and works at the edge of its storage, and link 2 reaches its marker after
phase 0 in every crossing until it requests its restart.

Corrected rule (``ARRIVAL_LEFT_OUT``), taken by the RTL. A full holder records the arrival of every link against
the target record in half words, as described for the model above. The late side is every link that took part and
is at least 2·DEPTH-3 half words below the highest arrival, and the early side every such link at least as far
above the lowest. The smaller side is left out, of two equal sides the one whose removal leaves the others'
arrivals over fewer half words, and the late side on a tie. The late side is flagged as beyond the skew. Where no
link is on the late side, the full holders are left out as the early side. The side is left out in the fourth
cycle of the hunt. The size of the side replaces the majority, so a single link beyond the skew is the smaller side
on either end. With the rule both beyond-the-skew configurations pass. The directed tests with nine links spread
over 2 words or the legal skew and one link beyond it cover 10 links.

Q9. A start can be made by the earliest link alone, within the skew. At DEPTH 4, links 0 and 2 arrive 0 and 3 core
cycles apart, link 0 holds T in the target state and link 1, 3 core cycles after link 0, comes up during the wait.
With the full threshold at DEPTH for the voter, link 0 becomes full, link 1 does not hold and is left out as the late
side, and link 0 stays in. It gives up T in the hunt, reads stale words and loses its prediction. In the next wait
link 2 becomes full while link 0 cannot hold, link 0 is a late side of 1 of 2 links, and link 2 is left out as the
early side. Link 0 then starts alone. Links 1 and 2 arrive one and a half words after it, at the boundary of phase 7
and phase 0, and with synchronizer delays that alternate between crossings each of them is late in every other
crossing, never twice in a row, while two good records of 3 frame every crossing. Corrected rules (``NEARLY_FULL``,
taken by the RTL, and ``LOW_LATE``, which the rule of Q8 replaces). The voter sees a holder as full at a fill of
DEPTH-1, so that a wait ends, or a start is withdrawn, one word before the holder's storage can be written again,
while the link's own thresholds stay at DEPTH. Where every link holds, the late side is the holders that are neither
full nor at the high threshold of the previous cycle, in place of the holders whose marker had just arrived. With
``ARRIVAL_LEFT_OUT=false``, ``alignment_queue`` fails its recovery bound again when ``NEARLY_FULL`` is false, and
fails the assertion that a start entered from the hunt is never withdrawn when ``LOW_LATE`` is false, because with the
threshold at DEPTH-1 a holder can be full in such a start, which has no recorded arrivals for the old late side. The
two rules are therefore needed together with the first leave-out of Q8. With the rule of Q8, ``alignment_beyond_late``
fails its framing bound when ``NEARLY_FULL`` is false, so that rule is still needed.

Q10. The leave-out by arrival of Q8 can take a link within the skew. The fault has two parts, and both are corrected
in the RTL.

In the first part a link that gives up the record before the target reads an arrival of 0. In ``alignment_queue``
links 0 and 1 arrive 0 and 2 core cycles apart, and link 2 comes up during a target wait 4 core cycles after link 0,
which is the legal skew at DEPTH 4. Link 2 has no prediction yet in that wait, reads 0 and is left out, misses phase 0
at the start and spends its restart. In the hunt after the restart, link 2 still holds the marker of T-1 while links 0
and 1 hold T. Its fill reaches the high threshold and it gives up T-1, so that its prediction becomes T, which is the
target. For the three cycles in which it discards the rest of record T-1, its position is 1 to 3 with the prediction
T, so it is neither in the record before the target nor in the target, and it reads 0. Link 0 shows link_full in the
next cycle, and the arrivals read 16, 14 and 0 half words, where link 2 counted in the record before the target would
read 12. Link 2 is the late side against an early side of links 0 and 1, and is left out and flagged beyond the skew.
Links 0 and 1 start without it, its marker reaches the head queue one cycle after phase 0, and it fails at two phase
7s in a row with its restart spent (assertion "link in range fails again after its restart"). Corrected rule
(``GIVEN_UP_ARRIVAL``), taken by the RTL: a link in the rest of a record that it gave up outside the run compares its
prediction with the target itself, because after the give-up the prediction already names the record after the one
given up. With ``GIVEN_UP_ARRIVAL=false``, ``alignment_queue`` fails in this way after 3,402,685 states.

The second part is the threshold between the sides. With the correction, ``alignment_queue`` fails the same assertion
after 3,333,602 states on the same start. A full holder appears at all because link 2, after its restart, enters the
hunt with the marker of T-1 while links 0 and 1 hold T. It gives that record up only at the high threshold and then
discards the rest of it at one word per cycle, so that its marker of T comes out of the storage rather than arriving
fresh, no start can be made (A4), and meanwhile link 0, two words ahead of it, reaches a fill of DEPTH-1. Link 0's
last words crossed in 2 core cycles and link 2's in 3, so the arrivals read 17, 15 and 12 half words. Links 0 and 2
are 2·DEPTH-3 apart and form an early and a late side of one link each. The late side goes, because links 0 and 1 lie
closer together than links 1 and 2, and link 2 fails again as in the first part.

The synchronizer can move each arrival by half a word. A link at the legal skew of DEPTH-2 words whose words cross in
3 cycles, behind an early link whose words cross in 2, gives the same synchronized pointers as a link DEPTH-1 words
behind whose words cross in 2, behind an early link whose words cross in 3. Both read 2·DEPTH-3 half words behind, so
no comparison of arrivals at a full holder tells them apart, and that distance must be decided in some other way. With
``BEYOND`` at 2·DEPTH-2, ``alignment_queue`` passes (4,176,075 states) and ``alignment_beyond_early`` passes, but
``alignment_beyond_late`` fails its framing bound after 1,924,674 states. There link 2, 8 core cycles after links 0
and 1, reads 13 half words against their 20, is on neither side, and the full holders, links 0 and 1, are left out
wait after wait.

Three candidate rules were run as model constants on the rules of commit 642ed70. The RTL takes the third
(commit 5994b95), and the table's last column is its result.

.. list-table::
   :header-rows: 1

   * - model
     - ``BEYOND_FALLBACK``
     - ``BEYOND_FALLBACK`` and ``FALLBACK_OUTNUMBERED``
     - ``BEYOND_FALLBACK`` and ``FALLBACK_REPEATED``
   * - ``alignment_queue``
     - fails (second part of Q10) after 3,416,693 states
     - pass, 4,175,891 states
     - pass, 4,933,730 states, 12,409,760 rules fired, 191 s
   * - ``alignment_depth5``
     - not run
     - not run
     - pass, 6,598,509 states, 16,458,392 rules fired, 216 s
   * - ``alignment_late``
     - not run
     - not run
     - pass, 44,488 states
   * - ``alignment_wrong_tag``
     - not run
     - not run
     - pass, 2,452,418 states
   * - ``alignment_corrupt_tag``
     - not run
     - not run
     - pass, 2,938,176 states
   * - ``alignment_beyond_late``
     - pass, 169,912 states
     - fails the framing bound after 1,287,746 states
     - pass, 414,816 states
   * - ``alignment_beyond_early``
     - pass, 254,434 states
     - pass, 254,434 states
     - pass, 267,570 states

``BEYOND_FALLBACK`` takes the sides 2·DEPTH-2 half words apart, and 2·DEPTH-3 apart only where that finds no link.
``alignment_queue`` fails in the same way, because the second step finds link 2 at 12 against 17, and the
beyond-the-skew models reach the same states as with the rule of the RTL.

``FALLBACK_OUTNUMBERED`` adds that the second step is taken only when its late side is smaller than the full
holders, and that the full holders are left out otherwise. In ``alignment_beyond_late`` links 0 and 1 become full one
at a time. Link 1 is full first with link 2 at 11 against 18 half words, a late side of one against one full holder,
so link 1 is left out, and in the next wait the same happens to link 0. Link 2 then starts alone, and the pattern
repeats every 56 core cycles.

Corrected rule (``BEYOND_FALLBACK`` with ``FALLBACK_REPEATED``), taken by the RTL. ``FALLBACK_REPEATED`` takes the
second step only at the second full holder at which it finds a link, counted
from the last framed crossing at which every link that is up was good, and leaves out the full holders at the first.
It rests on the two counterexamples above. A link within the skew that is left out as a full holder rejoins, and
the links can all be good before the next such full holder. A link beyond the skew keeps them from all being good, so
that the next full holder leaves it out. With this rule every model of the default list passes (``flush.m`` and
``link_reset.m`` do not contain it). The RTL clears the flag at a framed crossing in which every participating link
was good, so a masked link does not keep it set, which the model, without masks, does not need to tell apart. The
rule was checked with 3 links at DEPTH 4 and 5 only, so ten links spread over the skew, which can become full
holders one at a time, are not covered by the models, and neither are DEPTH 6 to 12. The framing unit testbench
covers ten links at DEPTH 6, 8 and 12 with a fixed synchronizer delay.

Directed tests
--------------

Each counterexample is a testbench case, except the second part of Q10, which is not in the testbench yet. DEPTH is
LINK_FIFO_DEPTH, 6 in the RTL, and skews are arrival differences between links in rx words.

#. Record publishing (F1). Write one complete readout record and check that the published write pointer
   changes by one Gray count per core cycle and that ro_valid rises only when the whole record is visible.
#. Core reset in the ro resume wait (F2). Assert ro_rst_n for 2 ro cycles in mid-traffic, wait until the ro
   side lowers flush_done, and assert core_rst_n in the next ro cycle. The flush must complete, ro_valid must
   stay low until both sides resume, and the first record after the resume must be a new one.
#. Core reset while a record is sent. Assert core_rst_n while the ro side offers word 1 of a record with
   ro_ready low. The offered word must stay on ro_data, the record must finish, and then the flush runs.
#. rx reset during the core's rebase wait after a core reset (L2, L3). With link 3 running, pulse core_rst_n.
   Two core cycles after the core sees link_down low, pulse rx_rst_n[3] for one rx cycle. Link 3 must come
   back through the full handshake and its first good record must be correct.
#. Two rx resets in quick succession (L1). Pulse rx_rst_n[3]; after the link comes back and one word is
   written, pulse it again before the core has rebased. The rx side must not write before link_down_seen is
   low, and the link must come back with correct records.
#. Core reset with every link running (L3, L4). Pulse core_rst_n and check that no link_down_seen rises and
   that every link realigns.
#. Late link while the voter waits (A1, A2). Release rx_rst_n of link 0 alone and, once link 0 holds its
   marker, release the other links. No link may overflow, no header timeout may fire, and all 10 links must
   end aligned.
#. Link 2 words late after its reset (A3). With 9 links in RUN, release rx_rst_n[4] so that link 4 arrives
   2 words (4 core cycles) after the others. Link 4 is late at 2 crossings, one restart follows, and then all
   10 links are good. No output of the late crossings mixes two crossings.
#. Restart with every link holding (A4). Start with link 0 one word earlier than the others, then force a
   restart through test 8. The first phase 0 after the restart must come 2 cycles after the last link's
   marker became readable, and link 0 must be good.
#. Skew of DEPTH-2 rx periods with synchronizer jitter (A5, A9). Start with link 0 arriving DEPTH-2 rx periods
   (4 at DEPTH 6) before link 9, with rx clock edges placed so that words are seen after 2 and after 3 core
   cycles. The links must align and stay aligned. A second run with the same word skew and link 0's rx clock
   one core cycle earlier shows link 0 flagged and left out after its one restart.
#. Link one cycle late at start-up. Start with equal skews and one rx clock half a period behind. All links
   must align at the first start.
#. Link 4 words earlier than the latest. At DEPTH 6 this is the largest skew in range, and the early link must
   be matched to the right crossing.
#. Out-of-range early link (A6, A7). Start link 0 DEPTH+1 words before the others. Its records must never be
   good, the overflow count must rise, it must cause one restart only, and the other links must stay good.
#. Link that just came up (A3). Release rx_rst_n[6] during RUN. The first 2 crossings after the release,
   without a valid prediction, must not cause a restart.
#. Dead links at start. Hold rx_rst_n[2] asserted, and send link 5 without any marker. The start must not
   wait for link 2, must wait for link 5 only until its header timeout of 32 cycles, and the other links must
   align.
#. Link that cannot hold the target (Q1, Q3). Start with link 1 one word ahead of links 2 to 9 and link 0, which
   is masked, three words behind them, and retry the start until the hunt ends in a target wait. In its first
   cycle unmask link 0 and send it a record without markers, so that it cannot hold the target. The wait ends at
   link 1's full storage. No link that takes part may read a stale word in the target state, and after the start
   all 10 links must be good. With the first rules link 1 stays in and reads stale words, at DEPTH 6, 8 and 12.
   The repeating pattern of the model is not reproduced in the testbench. At DEPTH 12 the same case covers Q7.
#. Link more than a record late (Q2). With links 0 to 8 aligned and equal skews, release rx_rst_n[9] so that
   link 9 arrives 5 words after the others (4 at DEPTH 6), with its rx clock in the same core cycle as the latest
   of them. Link 9 must request one restart and then be good, with no sync or overflow flag. With the first rules
   link 9 is never flagged late and never aligned at DEPTH 8 and 12. The case with markers seen after 2 and after
   3 core cycles in turn (``FAILURE_KEPT`` alone) is checked in the model only.
#. Repeated start at the largest skew (Q4). Start with link 0 four words before link 9, release rx_rst_n[9] in the
   target state so that the start is made without it, and let link 9 request its restart. No overflow flag may be
   set after the restart on a link within the legal skew.
#. Wrong tag on a framed link (Q5). With ten clean links framed at a skew of 4 words at DEPTH 6, clear the marker
   bit of one record of the earliest link (with even parity), and let its next record carry the tag of the
   crossing after it in words 1 to 3. The link must be aligned again within a few crossings. The same with the tag
   two crossings ahead on the latest link at a skew of DEPTH-2 words, at DEPTH 6, 8 and 12, with no restart, which
   covers ``HELD_TAG_DROP``, and at DEPTH 12 with the tag one ahead on the earliest link. A wrong tag in a record
   whose marker reaches an aligned link (``ALIGNED_KEEPS``) is checked in the model only.
#. Late link beyond the skew (Q6). At DEPTH 6, nine links within 0.3 word of each other and one link 6 to 9
   words later, from power-up and after the late link falls behind in mid-run. The late link must stay out of the
   sums with its sync flag set, and the nine must frame every crossing after at most a couple of restarts. At
   DEPTH 12 the same with 12 to 15 words.
#. Late link just beyond the skew (Q8, Q9). Nine links within 0.23 word of each other and one link DEPTH-0.75
   words after the latest of them, from power-up, and ten links framed within 0.5 word of which the earliest falls
   DEPTH-0.5 to DEPTH-0.2 words behind in mid-run, each at eight rx clock phases across one core cycle and at
   DEPTH 6, 8 and 12. The late link must be left out and the nine framed in every crossing checked, after at most
   two restarts, which covers ``NEARLY_FULL`` and the leave-out by arrival.
#. Nine links spread, one beyond the skew (Q8). Nine links evenly spread over 2 words with link 0 DEPTH-0.5 words
   behind the earliest of them, and nine links spread over DEPTH-2 words with link 0 DEPTH words ahead of the
   latest, each at four rx clock phases across half a word and at DEPTH 6, 8 and 12. The nine must frame every
   crossing after at most two restarts and carry no flag once settled, and link 0 must be framed without a stale
   read or left out with its sync flag.
#. Link giving up the record before the target (first part of Q10). A link within the legal skew holds the marker
   of the record before the target in a hunt until its fill reaches the high threshold, and a holder of the target
   reaches link_full while it discards the rest of that record. The link must not be flagged beyond the skew. The
   framing_tb case "record before the target given up in the hunt at a full-holder leave-out" builds this with ten
   links, link 9 DEPTH-2 words after link 0 and released late, and link 8 giving up the record. It does not bring
   the link up during a target wait or spend its restart first, as the model's trace does.
#. Link at the legal skew behind a full holder (second part of Q10), not in the testbench. Start with link 9 DEPTH-2
   words after link 0, with the rx clock phases placed so that link 0's words are seen after 2 core cycles and link
   9's after 3, and let link 9 hold the marker of the record before the target in a hunt, as in the previous test,
   until link 0 becomes a full holder. Link 9 must not be left out or flagged.
