Framing side
------------

Ten link front ends (u_link0 to u_link9, module ``link_front_end``) and the framing voter (u_voter, module
``framing_voter``) turn the ten link word streams into the record bus. Each link front end writes its link's
words into a storage on its own rx clock and reads them on core_clk through a head queue of two words. The voter
takes the links' state, decides when the crossing phase starts and which crossing it counts, and qualifies every
crossing at phase 7. The record bus leaves in cycle 8.

Cycles below are those of the interface chapter, with cycle 0 the first aligned word of a crossing (phase 0).
The logic of a cycle is loaded into its register at the rising edge that ends it. c is one core_clk period
(12.1359 ns) and a link word lasts 2c.

Link front end
~~~~~~~~~~~~~~

==================== =========== ==========================================================================
Part                 Clock       Content
==================== =========== ==========================================================================
u_writer             rx_clk[i]   input register at the pins, storage of LINK_FIFO_DEPTH x 33 flops, write
                                 pointer, rx half of the link reset handshake (``link_writer``)
u_writer.u_seen_sync rx_clk[i]   link_down_seen synchronizer
u_pointer_sync       core_clk    write pointer synchronizer, ``sync_bits`` of POINTER_WIDTH bits
u_down_sync          core_clk    link_down synchronizer
core side            core_clk    fill, head queue, tag tracker, head word control, checks, record registers,
                                 error flags
==================== =========== ==========================================================================

Storage and write pointer
^^^^^^^^^^^^^^^^^^^^^^^^^

The input register takes rx_data on every rx_clk edge. While the link is up on its write side, every word in the
input register is written into the storage at the write address, together with the lap bit of the write pointer,
and the write pointer advances. There is no back-pressure, so the writer overwrites the oldest word when the
reader falls behind. The storage, the input register and the write pointer have no reset.

The write pointer counts an index i from 0 to 2 x DEPTH - 1. The rx side keeps it as a storage address and a lap
bit, and a third register holds its Gray code, which is the only pointer that crosses to the core clock. With
POINTER_WIDTH = ceil(log2(2 x DEPTH)) the code of index i is the reflected Gray code of i + 2^(POINTER_WIDTH-1) -
DEPTH. The codes used are then symmetric about the middle of the Gray sequence, so the code also changes in one
bit when the index wraps from 2 x DEPTH - 1 to 0, and every depth from 6 to 12 is legal.

===== ============= ====== ======================================
DEPTH POINTER_WIDTH Offset Codes used
===== ============= ====== ======================================
6     4             2      Gray codes of 2 to 13
7     4             1      Gray codes of 1 to 14
8     4             0      Gray codes of 0 to 15
9     5             7      Gray codes of 7 to 24
10    5             6      Gray codes of 6 to 25
11    5             5      Gray codes of 5 to 26
12    5             4      Gray codes of 4 to 27
===== ============= ====== ======================================

Read side
^^^^^^^^^

The read pointer on core_clk is kept as a storage address and as an index in the offset code of the write pointer
(index + OFFSET), whose top bit is the lap bit because OFFSET + DEPTH is half the code range. The fill, the number
of stored words that the reader sees, is the write index less the read index modulo 2 x DEPTH. A word is read only
when the fill is above zero, so the head queue takes a storage word only after the synchronized pointer has shown
it written. The tests for a fill of zero and of one word compare the synchronized Gray code with the Gray codes of
the read pointer and of the next read pointer, so no arithmetic lies between the synchronizer and the head queue.
The read multiplexer is the only logic between the storage and the head queue, and together with the two
synchronizer inputs it forms the link's crossing paths to core_clk, bounded by the constraints. The multiplexer
also feeds one more flop, third_accept, which takes the accept bit at the read address only in a cycle in which the
head queue is full and holds still and the word at the read address is readable and not stale. Like the head
queue, it therefore takes only a word that the synchronized pointer has shown written, and third_valid marks the
cycle after such a load.

The head queue holds the two oldest words read from the storage. It takes a word in every cycle in which the
fill is above zero and it has room, counting the room that a consumption in the same cycle makes. Its front word
is the head word. A head word is consumed by delivery or by discard, and in the cycle of a consumption the next
word can already be loaded. Taking words into the queue early frees their storage slots, and the storage and
queue together hold DEPTH + 2 words.

The synchronized fill lags the writes by up to two words, so it cannot show an overwrite in time. Instead, a word
whose stored lap bit differs from the read lap was written again before it was read. Such a stale word sets the
overflow flag when it enters the head queue, is never taken as a marker, makes its record not good and its
prediction invalid. The fill only limits how long a link keeps a marker. The link itself gives up a held marker
at full (DEPTH) and, in the hunt, at high (DEPTH - 2), both taken from the fill of the cycle before. The voter sees
a fill of DEPTH - 1 or more in the same cycle (link_full), one word short of full, because a holder that shows
DEPTH - 1 can already have its storage written again (Storage depth and skew). The synchronized Gray code is
decoded by a prefix tree of XORs, and the three thresholds are compared on the signed difference of the two codes,
so the wrap modulo 2 x DEPTH needs no second adder.

A fresh marker is one that entered the head queue as the only readable word in the cycle in which it became
readable, with nothing stored before it. Its arrival is then known to the cycle, and the link reports it
(link_fresh) in the first cycle in which it is the head word.

Link reset handshake
^^^^^^^^^^^^^^^^^^^^

The write pointer must not jump while the core side uses it, because the synchronizer could then capture a
mixed code. A reset of either domain therefore leaves the pointer alone, and it is cleared only inside a
four-phase handshake, while the core side ignores it.

================= ======== ========================= ==============================================================
Signal            Domain   Reset                     Meaning
================= ======== ========================= ==============================================================
link_down         rx       set by rx_rst_n           the write side is down and does not write
writing           rx       cleared by rx_rst_n       the write side writes every word
link_down_seen    core     cleared by core_rst_n     the core side has seen link_down and ignores the pointer
link_up           core     cleared by core_rst_n     the core side reads the link and the link may take part
================= ======== ========================= ==============================================================

1. An rx reset sets link_down and stops the writes. The pointer keeps its value.
2. The core side sees link_down through its synchronizer, drops the link (link_up low, head queue and tracker
   cleared) and raises link_down_seen.
3. Once out of reset, the rx side sees link_down_seen through its own synchronizer, clears the pointer to index 0
   and lowers link_down. It still writes nothing.
4. The core side sees link_down low, waits two more cycles for its pointer synchronizer to hold a code taken after
   the clear, sets the read pointer to the synchronized write pointer, lowers link_down_seen and raises link_up.
5. The rx side sees link_down_seen low and starts writing.

A link_down seen again during the wait of step 4 sends the core side back to step 2. The core reset clears
link_down_seen and link_up and sets its link_down synchronizer to 1. The core side ignores that synchronizer for
the first two cycles after the reset, until it shows the rx side's real state. If the link is not down, the
core side then goes through step 4 on its own, with no action on the rx side. The rx side's synchronizer of
link_down_seen is cleared by the rx reset, so that only a value sampled after the rx reset can release it.

Tag tracker
^^^^^^^^^^^

Every word that leaves the head queue, delivered or discarded, passes the tracker. A 3-bit position counts the
words since the last marker, and the accept bits of words 1 to 3 give the record's tag. Position 4 means that a
complete record has passed, and the predicted tag of the next marker is then that tag plus 1.

======== =============================================================================================
Position Meaning
======== =============================================================================================
0        no marker since the link came up or since a reset
1 to 3   marker and position - 1 further words have left
4        complete record, the prediction is valid
5        record longer than four words, or a suspect record, no prediction until the next marker
======== =============================================================================================

A record is suspect when one of its words is stale, when a delivered word's tag bit differs from the crossing
counter, or when a discarded word has odd parity, because its tag could then be wrong and a wrong prediction can
make the link hold a marker of another crossing. A delivered word with odd parity and a correct tag bit does
not make the record suspect. When a link gives up (drops) a held marker in the hunt, the target or the start
state, the next prediction is the dropped marker's prediction plus 1, whatever the words of the dropped record
hold, since they may be stale. Every such drop ends in a delivery, whose tag bits are checked, or in the run. In
the run a dropped marker starts a record like any other, and the record's own words give the next prediction.
A prediction that points one to three crossings ahead would otherwise make the link hold every marker until its
storage is full and predict the next one ahead again, so that it is never aligned. While the header timeout has
expired the tracker is held at position 0, because a link whose words stopped may have lost records, and a held
and dropped marker would otherwise carry the wrong tag on from drop to drop (finding T1).

Head word control
^^^^^^^^^^^^^^^^^

The voter drives frame_running, frame_targeting, frame_phase, frame_tag and frame_skip to all links. In every cycle
each link delivers its head word, holds it, drops it or discards it. A marker matches a tag when it is the head
word, it is not stale, the tracker's prediction is valid and the predicted tag equals it. Dropping is a discard of
a held marker that sets the next prediction as described above.

============================ ================================ ===============================================
Voter state                  Case                             Action on the head word
============================ ================================ ===============================================
hunt                         marker with a valid prediction   hold, and report link_holding with the
                                                              predicted tag
hunt                         that marker, with the fill high  drop, and report link_dropping with the
                             or frame_skip                    predicted tag plus 1 until the next marker is
                                                              held
hunt                         anything else                    discard
target, start                marker matching frame_tag,       hold, and report link_holding
                             fill not full
target, start                marker, with frame_skip, or the  drop
                             held marker with the fill full
target, start                anything else                    discard
run, phase 0                 marker matching frame_tag, link  deliver word 0, the link is aligned
                             not masked
run, aligned, phase 2, 4, 6  head queue not empty             deliver word k at phase 2k
run, aligned, phase 2, 4, 6  head queue empty                 the link is late and no longer aligned
run, aligned, phase 1, 3, 5  any                              hold
run, phase 0                 marker more than AHEAD_LIMIT     drop
                             crossings ahead
run, otherwise               marker of one of the next three  hold, or drop once the fill is full or, while
                             crossings                        not aligned, word 1 or 2 of the record
                                                              carries another tag bit than predicted
run, otherwise               marker matching frame_tag        discard, the link is late for this crossing
                             after phase 0
run, otherwise               marker of one of the four        discard, the link is late for this crossing
                             crossings before
run, otherwise               anything else                    discard
============================ ================================ ===============================================

The full and high thresholds in the table are those of the previous cycle's fill. A holder that takes part is given
up in the cycle after it shows link_full, because the voter is then back in the hunt, where its fill is high. A
holder that was left out of the wait is not seen by the voter, and the full threshold keeps it from holding past
its storage. A link that drops a record in the hunt reports the next tag from the same cycle on, so a link
that waits is seen waiting in every cycle. Without that, the gaps between two held records of links whose storages
fill at different times can keep the voter from ever seeing all links wait at once. A masked link is never aligned
and delivers nothing, but it follows the other rules, so that it is aligned at the first phase 0 after it is
unmasked. The voter leaves masked links out of every count, and their record on the record bus is 0.

A link that is not aligned keeps a marker of any of the next three crossings, not only of the next one. A link
at the largest legal skew sees its marker up to 2(DEPTH - 2)c + 4c before that crossing's phase 0, which is 24c,
three crossings, at depth 12. Two rules give up a held marker whose prediction came from a corrupt tag, so that
the link does not hold it for crossings while its storage fills behind it. At phase 0 a link within the legal skew
never holds a marker more than AHEAD_LIMIT = DEPTH/4 (rounded down) crossings ahead of the counter (Storage depth
and skew), so a marker held further ahead at phase 0 is dropped there. While the link is not aligned, a held marker is
also dropped when word 1, the second word of the head queue, or word 2, the oldest stored word while the head queue
is full (third_accept), carries an accept bit that differs from bit 0 or bit 1 of the prediction (held_tag_wrong).
Tags one to three crossings apart differ in these two bits. In both cases the dropped record starts a record like
any other, whose own words give the next prediction. An aligned link holds the next crossing's marker at phase 7
and phase 0 with a prediction that its last record confirmed, so there a differing tag bit marks a corrupt record
and not a wrong prediction. The link keeps the marker, and the record is delivered and fails the tag check, and the
parity check when the bit flip left odd parity.

Checks and record
^^^^^^^^^^^^^^^^^

Each delivered word goes into a record stage of four words, which shifts at phases 0, 2, 4 and 6 and takes a 0
when nothing is delivered. The newest stage word is the previous word of the record, so the checks that compare
consecutive words need no select.

========= ====================================================================================================
Phase     Checks on the delivered word, accumulated in registers
========= ====================================================================================================
0         parity, word 0 of a test record has exactly one data bit set, accept and test bits kept
2, 4, 6   parity, tag bit k - 1 against the counter, data equal to the previous word's data rotated left by one,
          pT not above the previous word's pT
6         phi of cluster 1 not below phi of cluster 0, record_good loaded
7         record_contribute loaded (good, normal, in order, taking part), the stage copied to record_words,
          pattern and order flags
========= ====================================================================================================

record_good is set when the link was aligned through phase 6 with all four words delivered, no word has odd
parity or is stale, and the tag bits equal the counter. The record stage is copied into record_words at
the end of phase 7, as 0 for a link that is masked at that phase 7, and holds it for the next eight cycles while
the stage fills again.

The seven error flags are kept in the link front end and set as follows, except while the link is masked.
A flag event in the cycle of clear_errors is kept.

======== ===========================================================================================
Flag     Set in the link front end when
======== ===========================================================================================
parity   a delivered word has odd parity
pattern  at phase 7, a delivered record with the test bit in word 0 failed the walking-one checks on
         the words it delivered
timeout  in every cycle in which the header timeout has expired
sync     the voter's sync_error is high
overflow a stale word enters the head queue, or the voter's skew_error is high
accept   the voter's accept_error is high
order    at phase 7, a good normal record failed an order check
======== ===========================================================================================

The header timeout counts the cycles in which the head word is not a marker and expires at 32. It is cleared in
every cycle in which the head word is a marker, held or not, and while the link is not up.

A link that takes part and is late, or reads a stale word, in two crossings without a good record between them
raises restart_request for one cycle, in cycle 8 of the second. A crossing in which the link is neither good nor
failing does not end the count, because a marker that arrives on the boundary of phase 7 and phase 0 with a
changing synchronizer delay fails only every other crossing. The link requests a restart once, and again only
after it has had a good record in a framed crossing, has come up again, or a start has been made without it other
than as one side of a wait. The link takes a crossing as framed
when the voter still runs at the phase 0 after it, and a late link that alone is good in an unframed crossing
therefore does not arm its next restart. A link that waits for the marker of a later crossing is
neither late nor failing. A link whose marker is one to four crossings behind the counter is late, so a link that
comes up more than a record behind the others is realigned by its restart.

Framing voter
~~~~~~~~~~~~~

A link takes part (participates) while it is up, its header timeout has not expired, it is not masked and it has
not been left out of the start under way. While the voter runs, the mask is sampled from cfg_mask at the end of
every phase 6 and holds until the next, so the mask of a phase 7 counts for that crossing. Outside the run state
the mask follows cfg_mask one cycle later. A change therefore counts for a whole crossing from the first phase 7
that comes two or more cycles after the packet's last byte, given that cfg_mask changes at the edge that takes
that byte.

A start needs every participating link to hold the marker of the target tag T and one of them to hold a fresh
marker. Phase 0 then comes two cycles after the latest link's marker entered its head queue, which the margins
below assume. When every link holds T but none is fresh, as after a restart with records already stored, every
link drops one record and the voter targets T + 1, whose marker reaches the latest link fresh. No start is made
while a holder shows link_full, a fill of DEPTH - 1 or more, because the synchronized fill lags the writes by up to
two words, so such a holder can already have its storage written again behind the held record. Within the legal
skew no holder shows it in the target or start state (Storage depth and skew).

====== ================================ ====================================================================
State  Left when                        Next
====== ================================ ====================================================================
hunt   ninth cycle after a wait that a  hunt. One side of the wait is left out until the next start (below),
       full holder ended                the late side with sync_error and skew_error, the early side or the
                                        full holders with sync_error.
hunt   first to eighth cycle after such hunt, the side being decided
       a wait
hunt   every participating link holds   target with T, the tag after the chosen tag
       or drops, and not all hold the
       same tag
hunt   every participating link holds   start (in the next cycle, phase 7), with T the held tag
       the same tag, one of them fresh
hunt   every participating link holds   hunt, frame_skip for one cycle
       or drops, otherwise
target no link takes part               hunt, every link taking part again
target a holder of T shows link_full    hunt. The participating links, the full holders and every link's
                                        arrival are recorded.
target every participating link holds   start
       T, one of them fresh
target every participating link holds   target with T + 1, frame_skip for one cycle
       T, none fresh
target 32 cycles after T was chosen     target with T + 1 and frame_skip, when the holders of T are a
       or a link last began to hold T   majority of the participating links. The links that do not hold T
                                        are left out, with sync_error for them. Otherwise hunt, with the
                                        holders of T left out until the next start.
start  one cycle (phase 7), no holder   run, phase 0, the counter's low three bits take T, every link
       shows link_full                  taking part again
start  one cycle (phase 7), a holder    as target with a full holder
       shows link_full
run    phase 7, crossing not framed     hunt, voter_restart in cycle 9
run    phase 0, restart_request from    hunt, voter_restart in cycle 9
       a link
====== ================================ ====================================================================

The rows of a state are taken in the order of the table. A full holder (one that shows link_full) indicates a skew
beyond what storage absorbs between two sides of the wait. The voter records the links taking part and the full
holders in its cycle, and each link's arrival (link_words) in the cycle after, the number of words that the link has
of the record before T and of T itself, marker included, as seen through its synchronized write pointer. A link that
holds T or predicts it next counts 4 plus its head queue and its fill, a link within the record before T its tracker
position plus its head queue and fill, and a link further behind reads half a word. A link whose tracker is learning
its prediction, after a core reset, a lost marker or a suspect record, does not know which record it is in, and a
link whose next marker is one to three crossings after T has lost the marker of T. Either reads 0 and is on neither
side. A record given up outside the run counts as the record
before T when the marker after it is T, because the tracker already predicts that marker while the link discards the
rest of the record. The count is doubled, plus 1 when it did not step in the cycle before, which gives half words.
The links register it at the same core edge, and every link writes one word per two core cycles, so two arrivals
differ by the links' offset in half words rounded up or down, that is to within half a word.

Over the next cycles the hunt forms two sides. The late side is every participating link whose arrival lies 2
DEPTH - 2 half words or more (DEPTH - 1 words) below the highest, the early side every link as far above the
lowest. A synchronizer can take one cycle more on a link's last word, which moves its arrival by half a word, so a
link within the legal skew of DEPTH - 2 words of the earliest link is never on the late side, and one within it of
the latest never on the early side. Where neither side holds a link at that distance, the sides are taken at 2
DEPTH - 3 half words (DEPTH - 1.5 words). A link at the legal skew can reach that distance through a slow
synchronizer, so the first such wait after a framed crossing in which every participating link was good leaves out
the full holders instead (fallback_declined), and only the next one takes the nearer sides. A link beyond the skew
that forms a side only at that distance is left out at its second such wait at the latest. A link between DEPTH -
2 and DEPTH - 1 words from the other end can fall on either side or on none. When the late side is empty, no link
lies that far behind, and the full holders are left out with sync_error. Otherwise the smaller side is left out.
Of two equal sides, the one whose removal leaves the other links' arrivals over fewer half words goes, and the
late side on a tie. With one link beyond the skew, the other side holds at least the earliest or the latest of the
others, so a side of one link against a side of two or more is the link beyond the skew. Where both sides hold one
link, the two remaining spreads decide, and they differ by less than a word from the true ones. The late side's
skew_error for one cycle sets the overflow flag, the flag of a skew beyond what storage absorbs, and both sides
get sync_error. Full holders that stay give up T in the hunt, where their fill is high, and the words they read
next can be stale. Each leave-out adds to the links left out until the next start. The decision is a pipeline of
eight registered cycles with at most two comparisons in each (the highest and lowest arrival in two, the sides,
their counts and the remaining highest and lowest in three, the spreads and the choice in one each), which keeps
it off the paths to the state register. The hunt starts no wait while the side is being decided. A start decided
in the cycle in which the last holder arrived is withdrawn in its own cycle when a holder shows link_full, because
a late link can bring its marker in the cycle before the others reach the threshold.

The time limit counts from the choice of T and again from each cycle in which a link begins to hold T. A holder
whose words arrive shows link_full in less than 32 cycles, so the limit ends only a wait whose holders have stopped
or that has none. A full holder is taken ahead of the limit in the same cycle, so no holder at DEPTH - 1 or more
gives up T at the limit, where it would read a word written again.

The newest tag is found from the set of tags that participating links hold or report while dropping: tag t is
newest when it is in the set and none of t+1 to t+4 (modulo 8) is, so that every other tag is 0 to 3 behind it.
Where no tag is newest, the lowest tag in the set is chosen. When the set holds more than one tag, the target is
the tag after the chosen one. A link that holds an older record than the others, with the newer records already
in its storage, then reaches the target as it arrives, fresh, and not from its storage. The earliest link gives
up its held record at once instead of holding it while the latest link drains its storage. frame_tag follows
this target tag in every cycle of the hunt, keeps T in the target and start states, and then counts with the
crossing counter. The target tag and the tag after it are encoded side by side, so the target tag reaches only
frame_tag and no incrementer lies on that path.

A target wait that ends without a majority of holders leaves its holders out until the next start. This covers a
link whose tags read ahead of the others but which cannot hold its marker while they catch up, such as a link
resumed 14 crossings behind, whose tag reads two crossings ahead (finding T1). Without the rule every hunt chose
that link's tag again, and framing stopped. Where no tag is newest, the lowest tag makes one of the two groups the
holders, so the same rule reaches a start. Links left out stay out across a return to the hunt, return at the
start and are flagged in run. When no participating link is left, the left-out links return at once. The majority
of holders for a leave-out is taken one cycle before it is used, which keeps the count off the path to the state
register.

In run, the counter increments at the end of every phase 7. At phase 7 the voter counts the good records of
participating links and the participating links. The crossing is framed when the good records are more than half
of the participating links, and the voted accept is 1 when more than half of the good records have the accept bit
set. In cycle 8 the voter raises sync_error for every link that took part at phase 7 without a good record, and
accept_error for every good link whose accept bit differs from the vote, both only for a framed crossing.
voter_restart is never high in the same cycle as record_valid.

Pipeline
~~~~~~~~

===== ========== ========================================================================================
Cycle Phase      Logic
===== ========== ========================================================================================
0     0          aligned check, word 0 delivered into the stage and checked
1     1          word 1 is the head word, held
2     2          word 1 delivered and checked
4     4          word 2 delivered and checked
6     6          word 3 delivered and checked, record_good loaded
7     7          voter counts good records and votes, links load record_contribute and record_words, the
                 voter loads record_valid, record_crossing, record_accept and increments the counter
8     0          record bus valid, sync_error and accept_error, next crossing's word 0 delivered
9     1          sync and accept flags visible, voter_restart after a restart
===== ========== ========================================================================================

record_crossing, record_contribute, record_accept and record_raw hold from cycle 8 until they are loaded again at
the end of the next phase 7, so they are stable until the next record_valid. The longest core_clk paths run from a
link's registers through its hold and drop decisions and the voter's choice of tag to the voter's state. Every link
output that the voter reads leaves the link from a register or from the head word logic, except link_full, so the
synchronized pointer reaches the voter through the Gray decode, one subtraction and the full compare, and otherwise
only the threshold registers and, through the Gray code compare, the head queue. The voter takes link_full in the
same cycle because a wait that ends one cycle later lets a holder one word behind the full holder read a stale word
after the leave-out. link_full also reaches the state register from the start state, where it withdraws a start.
The sets of a leave-out at a full holder, which need link_full, reach only registers. The storage read multiplexer
and the word checks lie between registers of the link front end itself.

Storage depth and skew
~~~~~~~~~~~~~~~~~~~~~~

The derivation follows one crossing on the earliest link E and the latest link L, whose word 0 is written into
the storage at rx edges wE and wL = wE + 2Sc for a skew of S words. The first synchronizer stage captures a new
pointer at the first core edge after the write, a time delta later, with 0 < delta <= c, or one cycle later
when it goes metastable and keeps the old value, so delta < 2c in every case. The second stage shows it one
cycle after that, and the word enters the head queue at the edge that ends that cycle, at w + delta + 2c.

L's marker arrives fresh, and phase 0 starts two cycles after it is the head word, at

   t0 = wL + deltaL + 4c = wE + 2Sc + deltaL + 4c.

On the late side, word k of L enters the head queue at wL + 2kc + deltaL' + 2c and is delivered at t0 + 2kc. The
margin is 2c + deltaL - deltaL', one word less any change of the synchronizer delay between word 0 and word k.
The rx clocks are derived from the same source as core_clk, so the delay moves only with the phase drift.

On the early side, E holds words 0 and 1 in the head queue from its hold until phase 0. Word j >= 2 leaves the
storage at the edge that ends the cycle in which word j - 2 is delivered, at t0 + (2j - 3)c, and its slot is
written again by word j + DEPTH at wE + 2(j + DEPTH)c. No word is overwritten before it is read while

   t0 - wE < (2 DEPTH + 3)c, that is deltaL < (2(DEPTH - S) - 1)c.

At S = DEPTH - 2 the margin is 3c - deltaL, at least one core cycle with the metastable case, for the crossing
paths and the phase drift, so no word of a link within the legal skew is ever stale. With a head register of one
word, word j would leave one word earlier in the sum and the margin would be c - deltaL, nothing in the metastable
case, so the queue holds two words.

The fill of E seen through the synchronizer in a cycle t is the number of words written before t - deltaE - c less
the number read by t. Until phase 0, E has read words 0 and 1 only. In the start cycle, t0 - c, it shows word j
when 2jc + deltaE <= 2Sc + deltaL + 2c, so its fill is at most S, DEPTH - 2 at the legal skew, and earlier cycles
of the wait show less. No holder within the legal skew therefore shows link_full (DEPTH - 1) in the target or start
state. In run both counts advance by one word per 2c and the reads lag the writes by 2Sc + deltaL - deltaE, so the
fill is at most S + 1, DEPTH - 1 at the legal skew, and E never reaches the full threshold (DEPTH) when it realigns
in run. In the hunt E can reach the high threshold (DEPTH - 2) just before L's marker arrives. It then drops that
record and reports the next tag, the voter targets the tag after it, and the start is made on L's fresh marker with
the same margins.

The margins hold only for a start on a fresh marker. When L holds an older record than the others in the hunt,
with the newer ones already in its storage, a target of the newest tag would reach L from its storage, and the
give-up of T that follows would come while E holds T past its storage. The target of the tag after the newest
keeps L reaching the target as it arrives. The model of the head queue, which checks every read once the links
have been aligned, then finds no stale word read by a link within the legal skew (protocol models chapter).

A link that is not aligned, e words earlier than L (0 <= e <= DEPTH - 2), holds the marker of crossing X + k at
phase 0 of crossing X only if that marker is its head word by then. The marker is written at wL - 2ec + 8kc and is
the head word at the earliest at wL - 2ec + 8kc + deltaE + 2c. Phase 0 of X is at wL + deltaL + 4c, so the link
holds it at phase 0 only when

   8kc <= 2ec + 2c + deltaL - deltaE < (2e + 4)c <= 2 DEPTH c,

that is k < DEPTH/4. A link within the legal skew is therefore never more than AHEAD_LIMIT = DEPTH/4 (rounded
down) crossings ahead at phase 0. The marker of X + AHEAD_LIMIT + 1, the first that would be dropped, becomes the
head word more than (8 AHEAD_LIMIT + 8 - 2 DEPTH)c after phase 0 of X, so the rule never fires within the legal
skew at any depth from 6 to 12.

===== =========== ================= =============================================
DEPTH AHEAD_LIMIT Largest k (legal) Margin of the first dropped marker
===== =========== ================= =============================================
6     1           1                 more than 4c (at least 5 cycles)
8     2           1                 more than 8c (at least 9 cycles)
12    3           2                 more than 8c (at least 9 cycles)
===== =========== ================= =============================================

The smallest margin, more than 2c, is at DEPTH 7 and 11. The alignment model checks the limit at DEPTH 4, 5 and 7
(protocol models chapter).

Beyond the legal skew the fill of E in the start cycle can reach DEPTH - 1. From S = DEPTH - 1 on, the early margin
is c - deltaL or less, so the storage of E can be written again behind the held record while its synchronized fill,
which lags the writes by up to two words, shows no more than DEPTH - 1. The voter therefore takes DEPTH - 1 as
full. A holder that shows it ends the wait or withdraws the start decided in the cycle before, and one side of the
wait is left out (Framing voter). When the link beyond the skew is the latest and the others fill to DEPTH - 1
while they wait for it, the first full holder ends the wait, and the late link, as the late side, is left out of
the hunt that follows. When it is the earliest and shows DEPTH - 1 itself, it is the full holder, and it is left
out as the early side. Where the storage holds its words, it is framed with the others. The outcome at the ports,
which depends on the link's distance and the synchronizer phases, is given in the interface chapter (Skew).

Ports
~~~~~

link_front_end has the parameter DEPTH (LINK_FIFO_DEPTH). Its core side ports are on core_clk.

================== === ===== =========================================================================
Port               Dir Width Function
================== === ===== =========================================================================
rx_clk             in  1     link clock, from the link's clock mux
rx_reset_n         in  1     rx reset, from the link's reset_sync
rx_data            in  32    link word
core_clk           in  1     core clock
core_reset_n       in  1     core reset
frame_running      in  1     voter in run
frame_targeting    in  1     voter in target or start
frame_phase        in  3     crossing phase
frame_tag          in  3     crossing counter's low three bits
frame_skip         in  1     drop the held marker
frame_rearm        in  1     a start was made without the link, which may request a restart again
link_masked        in  1     mask bit as sampled by the voter
sync_error         in  1     set the sync flag
skew_error         in  1     set the overflow flag
accept_error       in  1     set the accept flag
clear_errors       in  1     clear the flags
link_up            out 1     core side reads the link
link_active        out 1     link up and header timeout not expired
link_holding       out 1     holds a marker as the current state asks
link_dropping      out 1     gives up a record in the hunt
link_full          out 1     fill at DEPTH - 1 or more, in the same cycle
link_fresh         out 1     the head word is a fresh marker
link_words         out 6     arrival against the target record in half words, registered, 0 while unknown
link_tag           out 3     predicted tag of the held marker, or of the next one while giving up
record_good        out 1     good record, from cycle 7 to the next phase 6
record_accept_bit  out 1     accept bit of word 0
restart_request    out 1     late or stale in two crossings in a row
error_flags        out 7     parity, pattern, timeout, sync, overflow, accept, order (bit 0 first)
record_words       out 128   the record, word k in bits 32k+31:32k, from cycle 8
record_contribute  out 1     the record contributes, from cycle 8
================== === ===== =========================================================================

framing_voter has one clock, core_clk, and the parameter DEPTH (LINK_FIFO_DEPTH).

================== === ===== =========================================================================
Port               Dir Width Function
================== === ===== =========================================================================
clk, reset_n       in  1     core clock and reset
cfg_mask           in  10    link mask register
link_up            in  10    one bit per link, from the link front ends
link_active        in  10
link_holding       in  10
link_dropping      in  10
link_full          in  10
link_fresh         in  10
link_words         in  60    link i in bits 6i+5:6i
link_tag           in  30    link i in bits 3i+2:3i
link_good          in  10    record_good
link_accept        in  10    record_accept_bit
link_restart       in  10    restart_request
link_errors        in  70    error_flags of link i in bits 7i+6:7i
frame_running      out 1     to every link front end
frame_targeting    out 1
frame_phase        out 3
frame_tag          out 3
frame_skip         out 1
link_masked        out 10    bit i to link i
link_rearm         out 10    at a start, the links that take no part, other than as a side of a wait
sync_error         out 10
skew_error         out 10    late side left out of a wait that a full holder ended
accept_error       out 10
record_valid       out 1     record bus
record_crossing    out 12
record_accept      out 1
voter_restart      out 1     voter status
voter_running      out 1
crossing_now       out 12
link_flags         out 70    status, flag f of link i in bit 10f + i
links_up           out 10
================== === ===== =========================================================================

record_raw is the concatenation of the links' record_words (link i in bits 128i+127:128i), and
record_contribute of their record_contribute bits.
