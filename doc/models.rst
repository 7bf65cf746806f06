Protocol models
===============

Three protocols of the block cross clock domains and decide where data goes: the readout buffer flush
between core_clk and ro_clk, the link reset handshake between each rx_clk and core_clk, and the link
alignment with the framing voter. Each is checked by an explicit-state model written in Murphi and run with
Rumur. The models live in ``model/murphi`` and ``make model`` (``mk/model.mk``) generates, compiles and runs
them. The target fails when rumur is missing, when a model reports an error or an unreached cover, and when a
model gives no result within 300 s. It does not run in CI.

The rules below marked as corrected differ from the protocol as first drafted. The specification and the RTL
take the corrected rules, and each counterexample is listed as a directed test at the end of this document.

Running the models
------------------

Rumur 2025.02.02 generates the verifier, which is compiled with ``cc -O2 -mcx16`` and runs on 4 threads.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - run time
   * - ``flush.m``
     - 4-word buffer, 2-word records, pointers modulo 8
     - 39,196
     - 782,032
     - 1 s
   * - ``link_reset.m``
     - write pointer modulo 8
     - 15,484
     - 99,019
     - below 1 s
   * - ``alignment.m``
     - 3 links, DEPTH 4, skew up to 4 words
     - 3,127,850
     - 25,616,432
     - 93 s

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

Link alignment and framing voter
--------------------------------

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

The model leaves out the following. The head register holds one word, and a head queue of two words is not
modelled. DEPTH is 4 against 6 to 12 in the RTL, there are 3 links against 10, the
header timeout and the TARGET wait are 16 cycles against 32, and crossing numbers are kept modulo 8 only. A
link never goes down once it is up. Out-of-range skews and a silent link are only checked with all links up
from the start. Link masks, parity errors and walking-pattern errors are not modelled, and the rx clock phase
drift is represented by the per-word synchronizer delay only. A storage word read in the cycle that it is
rewritten is treated as overwritten, with its new wrap bit. The phase-7 tag check never decides in the model,
because the prediction is exact when no bit is corrupted.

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

A8. After a drop, the next marker's prediction is the dropped marker's prediction plus one. The tag bits of
the dropped record are not used, because it can hold overwritten words.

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

Directed tests
--------------

Each counterexample is a testbench case. DEPTH is LINK_FIFO_DEPTH, 8 in the RTL, and skews are arrival
differences between links in rx words.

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
   (6 at DEPTH 8) before link 9, with rx clock edges placed so that words are seen after 2 and after 3 core
   cycles. The links must align and stay aligned. A second run with the same word skew and link 0's rx clock
   one core cycle earlier shows link 0 flagged and left out after its one restart.
#. Link one cycle late at start-up. Start with equal skews and one rx clock half a period behind. All links
   must align at the first start.
#. Link 4 words earlier than the latest. At DEPTH 8 this skew is in range, the tag of the early link has not
   arrived at phase 0, and it must be matched to the right crossing.
#. Out-of-range early link (A6, A7). Start link 0 DEPTH+1 words before the others. Its records must never be
   good, the overflow count must rise, it must cause one restart only, and the other links must stay good.
#. Link that just came up (A3). Release rx_rst_n[6] during RUN. The first 2 crossings after the release,
   without a valid prediction, must not cause a restart.
#. Dead links at start. Hold rx_rst_n[2] asserted, and send link 5 without any marker. The start must not
   wait for link 2, must wait for link 5 only until its header timeout of 32 cycles, and the other links must
   align.
