Interface
=========

The octant concentrator takes ten link word streams and a command byte stream, and produces the L1 sums and
the L2 lists on the east edge and a readout stream on the south edge. This chapter gives everything that can be
seen at the ports and in the status records, at the level needed to verify the block. Cycle numbers count
core_clk rising edges unless another clock is named.

Ports
-----

=============== ===== ============= ============ ==========================================================
Port            Dir   Width         Clock        Function
=============== ===== ============= ============ ==========================================================
rx_clk          in    10            own          forwarded clock of link i, 41.2 MHz
rx_rst_n        in    10            asynchronous reset of link i's write side, active low
rx_data         in    320           rx_clk[i]    link i word in bits [32i+31:32i], one word per rx_clk cycle
l1_valid        out   1             core_clk     L1 word valid, one cycle per framed crossing
l1_data         out   64            core_clk     L1 sums
l2_valid        out   1             core_clk     L2 lists valid, one cycle per framed crossing
l2_track        out   256           core_clk     top 16 tracks by pT
l2_cluster      out   240           core_clk     20 clusters by phi
cmd_valid       in    1             core_clk     command byte valid
cmd_data        in    8             core_clk     command byte
ro_valid        out   1             ro_clk       readout word valid
ro_data         out   32            ro_clk       readout word
ro_ready        in    1             ro_clk       readout word accepted
core_clk        in    1                          core clock, 82.4 MHz
ro_clk          in    1                          readout clock, 62.5 MHz
scan_clk        in    1                          shift clock, 20 MHz
core_rst_n      in    1             asynchronous core reset, active low
ro_rst_n        in    1             asynchronous readout reset, active low
test_mode       in    1             static       selects scan_clk on every clock tree and bypasses the reset synchronizers
scan_en         in    1             scan_clk     shift enable
scan_in         in    16            scan_clk     scan chain inputs
scan_out        out   16            scan_clk     scan chain outputs
=============== ===== ============= ============ ==========================================================

In functional operation test_mode and scan_en are 0. They change only while every reset is asserted.

Link words and records
----------------------

A link sends one 32-bit word on every rising edge of its rx_clk, without a valid signal. Four words form a
record, and a link sends exactly one record per bunch crossing, so records follow each other without gaps.

===== ================================================================================================
Bits  Meaning
===== ================================================================================================
27:0  data
28    beginning-of-record marker, 1 in word 0 and 0 in words 1 to 3
29    word 0: accept. Word k (k = 1, 2, 3): bit k-1 of the crossing tag
30    test record, the same in all four words of a record
31    parity, chosen so that the 32 bits of the word have even parity
===== ================================================================================================

The crossing tag is the low three bits of the crossing number, so consecutive records of a link carry
consecutive tags modulo 8. The tag lets the block match records of one crossing across links whose skew is
larger than a record.

The data bits of a normal record are packed as follows.

====== ================ ==========================================
Word   Bits 27:12       Bits 11:0
====== ================ ==========================================
0      track 0          L1 fields 0 to 3 (field f in bits 3f+2:3f)
1      track 1          L1 fields 4 to 7 (field f in bits 3(f-4)+2:3(f-4))
2      track 2          cluster 0
3      track 3          cluster 1
====== ================ ==========================================

A track is 16 bits with its pT in bits 15:10. A track whose pT is 0 is empty. A cluster is 12 bits with its
phi in bits 11:4. A cluster whose phi is 255 is empty. Within a record, tracks are in non-increasing pT
(track 0 highest) and clusters in non-decreasing phi (cluster 0 lowest). Empty entries therefore come last.

A test record carries a walking one in its data bits. Word 0 has exactly one data bit set, and word k equals
word 0 rotated left by k places within the 28 data bits. Test records take part in framing, the accept vote and
the history, and contribute nothing to the L1 sums or the L2 lists. This follows the link test pattern of the
CTOC Firmware Specification, section 2.6.2.

Link checks
-----------

Each link has seven error flags. A flag is set by the event below, stays set until a CLEAR_ERRORS command or a
core reset, and is reported in the status record. Flags of a masked link are not set.

=========== =====================================================================================================
Flag        Set when
=========== =====================================================================================================
parity      a word delivered for a crossing has odd parity
pattern     a test record's data is not the walking one described above
timeout     32 core cycles pass in which the link's head word is never a marker (header timeout); the count
            restarts while the link is down
sync        the link takes part but its record is not good at the qualification of a framed crossing, or it is
            left out at a start
overflow    a stale word reaches the head queue, or the voter leaves the link out as the late side of a target
            wait that a full holder ended (Start, step 4)
accept      the link's accept bit differs from the voted accept of a framed crossing
order       a good normal record's tracks are not in non-increasing pT or its clusters not in non-decreasing phi
=========== =====================================================================================================

Framing
-------

The core side runs a crossing phase from 0 to 7, one crossing every 8 core cycles. A crossing counter of 12 bits
numbers the crossings and its low three bits are compared with the links' tags.

Storage and head queue
~~~~~~~~~~~~~~~~~~~~~~

Each link front end registers rx_data at its pins and writes every word into a storage of LINK_FIFO_DEPTH words
on rx_clk, together with the lap bit of its write pointer. On the core side, a head queue of two words takes the
oldest stored words as soon as they can be read, which frees their storage slots early. The word at the front of
the head queue is the link's head word. A word leaves the link front end when its head word is consumed, either
delivered at a crossing phase or discarded. A word whose lap bit shows that it was written again before it was
read is stale. A stale word is never taken as a marker and sets the overflow flag.

A tracker follows every word that leaves and predicts the tag of the next marker. After a complete record (a marker
and exactly three further words) the predicted tag is that record's tag plus 1. A record cut short by a marker, a
record longer than four words, a stale word, a delivered tag bit that differs from the crossing counter, or a
discarded word with odd parity leaves the prediction invalid until a complete record that starts after the event.
When a link gives up a marker it holds while the voter hunts or waits for a target, the next prediction is the
given-up marker's prediction plus 1. A marker given up while the voter runs starts a record like any other, and
that record gives the next prediction, so a wrong prediction is never carried from one give-up to the next. While
the link's header timeout has expired the prediction is invalid, because records may have been lost, and it is
learned again from the first complete record after the one whose marker ends the expiry.

Participating links
~~~~~~~~~~~~~~~~~~~

A link takes part in framing while it is not masked, its write side is up (see Resets), its header timeout has
not expired, and it has not been left out of the start under way. Every link that is up and not aligned discards
words as soon as they become its head word, except while it holds a marker as described below, so a link that
recovers is found again without help.

Start
~~~~~

After a core reset, and whenever the voter restarts, framing starts again as follows.

1. Every participating link discards words until its head word is a marker with a valid predicted tag, and then
   holds it. A holding link whose storage, as seen through the synchronized write pointer, holds
   LINK_FIFO_DEPTH - 2 words gives up that record and holds the next marker.
2. When every participating link holds a marker and they do not all hold the same tag, the voter chooses the
   target crossing tag T as the tag after the newest held tag, the newest being the one from which every other
   held tag is 0 to 3 behind modulo 8. Where no tag is newest in this sense, T is the tag after the lowest held
   tag. Links holding another tag discard records until they hold the marker predicted as T, so a link that held
   an older record reaches T as it arrives and not from its storage. When every participating link holds the
   same tag, that tag is T.
3. Phase 0 of crossing T starts two core cycles after the last participating link's marker of T became its head
   word. This needs the marker of at least one link to be fresh, that is to have become the head word in the
   cycle in which it could first be read. When every link holds T and none is fresh, every link gives up one
   record and T + 1 is the target. No start is made while a holder is full, and a start decided in the cycle
   before is withdrawn when a holder is full in it, so step 4 applies instead. For the voter a holder is full
   when its storage, as seen through the synchronized write pointer, holds LINK_FIFO_DEPTH - 1 words or more.
4. A full holder ends the wait, and the start returns to step 1. In the cycle after the full holder's the block
   records each link's arrival, the words of the record before T and of T that its storage has received, to within
   half a word. A link further behind arrives with none of them. A link that is learning its prediction, and so
   does not know which record it is in, or that has lost the marker of T and waits for a later one, has no arrival
   and is on neither side. The late side of the wait is formed by the links that arrived LINK_FIFO_DEPTH - 1 words or more
   after the earliest, the early side by those that arrived as far before the latest. Where neither side holds a
   link, they are formed at LINK_FIFO_DEPTH - 1.5 words, except in the first such wait after a framed crossing in
   which every participating link was good, where both stay empty. A link within the legal skew of the earliest link
   is never on the late side, and one within the legal skew of the latest never on the early side, also when one
   synchronizer takes a cycle more. In the ninth cycle back in step 1 one side is left out, and no wait starts
   before. When the late side is empty, the full holders are left out and flagged (sync). Otherwise the smaller side
   is left out, and of two sides of equal size the one whose removal leaves the other links over the shorter spread,
   the late side when the spreads are equal too. A late side left out is flagged sync and overflow, an early side
   sync. Full holders that are not left out give up T in step 1 and can read stale words there.
5. When 32 core cycles pass since T was chosen or since a link last began to hold it, without a full holder, the
   wait ends as well. When the holders of T are a majority of the participating links, the links not holding T are
   left out and flagged (sync), and T + 1 is the target. Otherwise the start returns to step 1 without the links
   that held T, which are not flagged.

A link whose tag reads newest but which cannot hold it while the others reach it, such as a link resumed many
crossings behind, is left out by step 4 or 5 instead of drawing every start after it.

Links left out take no part until the start is made, also across a return to step 1. When no participating link
is left, the links left out take part again at once. A link that holds T while it is left out gives T up when its
storage is full.

A link left out of a start takes part again from the start, and one within the legal skew is aligned by the third
crossing of the run (by the fourth at LINK_FIFO_DEPTH 12) when its words arrive no later than those of the latest
link of the start. One that arrives later is late in every crossing and requests a restart (see Realignment), after
which it takes part in the next start. A link that takes no part in a start can request that restart even when it
has spent its last one, unless it was left out of the start as one side of a wait (step 4), so a link beyond the
skew restarts the voter at most once after it is left out. When the links left out are half of the participating links or more, the
first crossing of the run can be unframed, and the voter restarts.

The tag has three bits, so a link that is a multiple of eight crossings away from the others, less what its
storage can absorb, holds a marker that reads as T and is aligned with that other crossing. No check at the link
can tell it apart.

Outside the run state the counter holds. At the start its low three bits take T and its upper bits are kept,
without a carry, so crossing numbers can repeat after a restart.

Running
~~~~~~~

A masked link is never aligned, delivers nothing and is not counted in the vote. A participating link is
aligned for a crossing when, at phase 0, its head word is a marker whose predicted tag equals the counter's low
three bits. An aligned link delivers word k of its record at phase 2k. If its head queue is empty at one of these
phases, the link is late and delivers nothing more for that crossing.

At phase 7 each record is qualified. A record is good when the link was aligned and delivered all four words, the
tag in words 1 to 3 equals the counter's low three bits, and no delivered word has odd parity or is stale. The
crossing is framed when the good records are a majority of the participating links (2 x good > participating). A
framed crossing produces the L1 word, the L2 lists, a history entry and an accept vote. An unframed crossing
produces none of them, and the voter restarts.

The records that contribute to the sums and lists of a framed crossing are the good normal records of the links
taking part at its phase 7 whose tracks and clusters are in order, so a link that is dropped before phase 7 counts in
neither the vote nor the sums. The mask is sampled for each phase 7, and the qualification at that
phase 7 uses it. A crossing's words are delivered, and their parity flags set, under the mask of the previous
phase 7. A link unmasked from a crossing's phase 7 takes part in that crossing without a record, so it is flagged
sync if the crossing is framed, and is aligned from the next crossing.

Realignment
~~~~~~~~~~~

A participating link whose record is not good discards words until its head word is the marker predicted for one of
the next three crossings, and holds it until that crossing's phase 0. A link whose storage fills to LINK_FIFO_DEPTH
words while it holds gives the record up. At phase 0 a link that is not aligned also gives up a held marker
predicted more than LINK_FIFO_DEPTH/4 crossings (rounded down, 1 in this block) ahead of the counter, because no
link within the legal skew holds one that far ahead at phase 0 (framing chapter of the specification). While the
voter runs, a link that is not aligned also gives up a held marker one cycle after word 1 or word 2 of the held
record becomes readable, when that word's tag bit differs from the predicted tag. An aligned link keeps its marker,
and a record whose tag bit was corrupted is delivered, is not good, and sets the parity flag when its parity is odd. If the marker of the crossing in progress arrives after its
phase 0, the link is late for that crossing and waits for the next. A marker of one of the four crossings before
the one in progress also makes the link late. A participating link that is late, or reads a stale word, in two
crossings without a good record between them requests a restart, because the phase no longer suits it. A link
requests one restart, and can request another only after it has had a good record in a framed crossing, its
write side has come up again, or a start has been made without it. A start made without the link does not count
when the link was left out of it as one side of a wait (Start, step 4).

Skew
~~~~

The storage and the head queue absorb an inter-link skew of LINK_FIFO_DEPTH - 2 words, measured between the
rx_clk edges that write word 0 of the same crossing on the earliest and the latest link. The derivation is in the
framing chapter of the specification. LINK_FIFO_DEPTH is 6 in this block, the legal value that brings the placed
cell count nearest 35,000 (see the size record in runs/), so a skew of 4 words is absorbed.

A link beyond that skew lies more than LINK_FIFO_DEPTH - 2 words after the earliest of the others or before the
latest of them, so its distance from the others is the skew of all ten links. Such a link is framed with the others
when their storage holds its words, or else left out of the start as one side of a wait (Start, step 4), depending
on its distance and the synchronizer phases; one left out takes part again from the start. While it is left out it
contributes to no framed crossing and is flagged sync at every one. A late link that is left out is so as the late
side of a wait, flagged overflow there, and is late in every crossing, so it requests its one restart. An early
link is flagged overflow only when it reads a word written again. The others frame every crossing after at most two
restarts and then carry no sync or overflow flag, although some of them can be flagged while the start settles. The
testbench checks this at LINK_FIFO_DEPTH 6, 8 and 12 with one link behind nine others within 0.3 word, at skews
from LINK_FIFO_DEPTH - 0.52 to LINK_FIFO_DEPTH + 3.15 words, from power-up and after the link falls behind in
mid-run, with the nine in two groups up to 4 words apart (3.5 at LINK_FIFO_DEPTH 6) and the link LINK_FIFO_DEPTH to
LINK_FIFO_DEPTH + 3 words behind the earlier group, with the nine spread evenly over 2 words and the link
LINK_FIFO_DEPTH - 0.5 words behind the earliest, and with the nine spread over the legal skew and the link
LINK_FIFO_DEPTH words ahead of the latest.

Voted bits
~~~~~~~~~~

The voted accept of a framed crossing is 1 when more than half of its good records have the accept bit set. The
accept error flag is set on every good link whose accept bit differs from the vote.

East outputs
------------

L1 word
~~~~~~~

l1_valid is high for one cycle per framed crossing, exactly 12 cycles after the crossing's first aligned word.
The first aligned word is the cycle in which word 0 is delivered at phase 0, counted as cycle 0. l1_data holds
its value until the next l1_valid.

======= ====================================================================================
Bits    Meaning
======= ====================================================================================
7f+6:7f sum f (f = 0 to 7) of L1 field f over the contributing records, 0 to 70
58:56   crossing tag
62:59   number of contributing records, 0 to 10
63      voted accept
======= ====================================================================================

L2 lists
~~~~~~~~

l2_valid is high for one cycle per framed crossing, exactly 32 cycles after the crossing's first aligned word,
and l2_track and l2_cluster are valid in that cycle and hold until the next l2_valid.

l2_track holds the 16 tracks with the highest pT of the contributing records, entry e in bits 16e+15:16e, entry 0
first. l2_cluster holds all 20 cluster slots of the contributing records sorted by phi, entry e in bits
12e+11:12e, entry 0 the lowest phi. Records that do not contribute give empty entries (track 16'h0000, cluster
12'hFFF) in their slots. Entries with equal keys are ordered by link number and then by their position in the
record, lowest first. Entries are passed on unchanged, so the order is total and the outputs are fully
determined.

Commands
--------

Commands are packets of bytes on cmd_data, each byte taken in a cycle with cmd_valid high. The bytes of one
packet need not be consecutive. Nothing is taken while the core is in reset.

======= =============== ======== ==================================================================================
Opcode  Name            Payload  Effect
======= =============== ======== ==================================================================================
0x10    SET_DEPTH       1 byte   readout depth, 0 to 40; a larger value is rejected
0x11    SET_OCTANT      1 byte   octant number in bits 2:0; bits 7:3 must be 0
0x12    SET_MASK        2 bytes  link mask, first byte links 7 to 0, second byte bits 1:0 links 9 and 8, bits 7:2 must be 0
0x20    CLEAR_ERRORS    none     clears every link flag and every counter
0x21    STATUS_REQUEST  none     writes a status record into the readout stream
======= =============== ======== ==================================================================================

A rejected packet, or a first byte that is no opcode (taken as a packet of one byte), leaves the registers as
they are and counts one command error. A mask bit of 1 excludes the link. A new register value is used from the
first phase 7 that comes two or more cycles after the packet's last byte.

======== ===== ===========
Register Bits  Reset value
======== ===== ===========
depth    6     37
octant   3     0
mask     10    0
======== ===== ===========

History and readout
-------------------

History
~~~~~~~

The history keeps the raw words of the last 64 framed crossings in five 512x32 SRAMs. Bank k holds links 2k and
2k+1 at address {crossing[5:0], 2j} for word j of link 2k and {crossing[5:0], 2j+1} for word j of link 2k+1. A word
that a link did not deliver is stored as 0. A count of the framed crossings written since the last start of the
voter, saturating at 64, tells which crossings are present.

Accepts
~~~~~~~

A framed crossing A with the voted accept set requests a copy of crossing T = A - depth, with the depth in effect
at A's phase 7. The request joins a queue of four entries, and an entry is freed when its copy ends. When the queue is full, the request is dropped and counted in
dropped_full. A request whose crossing T has not been written since the voter's last start (depth not smaller
than the count of framed crossings written, A included) is dropped and counted in dropped_stale, and so is a request
whose crossing is more than 56 crossings older than the current one when its copy would start. With the depth at
most 40, no request is dropped as stale while the readout buffer has room for each copy when it is due. Every queued request is
dropped and counted in dropped_stale when the voter restarts.

Readout buffer and records
~~~~~~~~~~~~~~~~~~~~~~~~~~

Records are written into the 512-word readout buffer on core_clk, one word per cycle, and become visible to the
readout side only when complete. A record is started only when the buffer has room for all of it. The write port
takes one record at a time. At a record boundary a pending status request goes first, then the oldest queued
copy. A second status request while one is pending (not yet started) is merged with it.

A copy record is 41 words: a header, then words 0 to 3 of link 0, words 0 to 3 of link 1, and so on to link 9.
A status record is 5 words.

=============== ===================================================================================================
Word            Bits
=============== ===================================================================================================
copy header     [31:28] 0xA, [27:25] octant, [24:19] depth, [18:12] 0, [11:0] crossing number of the accept A
status header   [31:28] 0x5, [27:25] octant, [24:19] depth, [18:12] 0, [11:0] crossing counter when the header is written
status word 1   [31:30] 0, [29:20] sync, [19:10] timeout, [9:0] parity flags (bit i for link i)
status word 2   [31:30] 0, [29:20] accept, [19:10] overflow, [9:0] pattern flags
status word 3   [31] voter running (1 from phase 0 of the first crossing after a start until the voter restarts),
                [30] history full, [29:20] order flags, [19:10] links up, [9:0] mask
status word 4   [31:24] dropped_full, [23:16] dropped_stale, [15:8] flush_losses, [7:0] command_errors
=============== ===================================================================================================

A status record shows the flags and counters as they are in the cycle its header is written, so a CLEAR_ERRORS
taken two or more cycles before that cycle is included. A CLEAR_ERRORS sent ahead of a STATUS_REQUEST is
always included. Counters saturate at 255.

History full (status word 3 bit 30) is 1 when the count of framed crossings written since the voter's last start
has reached 64, and 0 below. The count saturates at 64. A core reset and a voter restart clear it, and CLEAR_ERRORS,
a readout reset or a link reset alone leave it unchanged. Like every other field, the bit shows the count in the
cycle the header is written. A crossing is counted in the cycle its record is written to the history (cycle 8,
while the record bus is valid), so a header written in that cycle of the 64th crossing reads 0 and one written a
cycle later reads 1. After a voter restart the bit reads 0 from at most 16 cycles after the last framed crossing.

Readout port
~~~~~~~~~~~~

A word moves on a rising edge of ro_clk with ro_valid and ro_ready both high. While ro_valid is high and ro_ready
low, ro_data and ro_valid hold. Records follow each other in the order they were written, without gaps.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a synchronizer of its
domain. A pointer that another domain samples is never changed by a reset. It holds its value, and the far side
ignores it until a flush handshake between the two domains has completed. No port accepts a transfer while the
logic behind it is in reset, and its valid outputs are low.

================= =============================================================================================
Reset             What it does
================= =============================================================================================
rx_rst_n[i]       Stops link i's writes at once. Three core cycles after the assertion the core side drops the link
                  and reads no more of its words, and the link is then not up and does not take part in framing.
                  After the release and the handshake the link is up again, at most 15 core cycles after the
                  release, and realigns alone.
core_rst_n        Clears the voter, the pipeline, the history count, the accept queue, the configuration registers
                  (to their reset values), the flags and the counters. l1_valid and l2_valid are low. Commands are
                  not taken. The readout side finishes the record it has started, then discards the rest of the
                  buffer, and resumes once the core side is out of reset and the handshake has completed.
ro_rst_n          Clears the readout side. ro_valid is low during the reset and until the handshake has completed.
                  The core side aborts a record it is writing and discards the buffer, and counts one flush_losses
                  event if this loses any part of a record started since the last core reset.
================= =============================================================================================

The first record after a flush starts with its header.

A domain leaves reset at the second rising edge of its clock after its reset pin rises, because the release
passes its synchronizer. After a core reset, command bytes are taken from the cycle after that edge, and a byte
offered earlier is ignored. After a link reset, the first word written is the one registered at the pins at the
tenth rising edge of rx_clk[i] after the release. It is written at the eleventh edge, at most 22 core cycles after
the release, and the words before it are not written. The link then realigns. After a readout reset, ro_valid
stays low until the flush handshake has completed, and ro_ready has no effect while ro_valid is low.

Scan
----

With test_mode at 1 every flop is clocked by scan_clk, the reset synchronizers pass their pins through, and with
scan_en at 1 the flops shift. There are sixteen chains, scan_in[k] to scan_out[k]. Chains 0 to 9 lie on the rx_clk
trees of links 0 to 9, chain 10 on the ro_clk tree, and chains 11 to 15 on the core_clk tree. The resets stay
deasserted during shift.
