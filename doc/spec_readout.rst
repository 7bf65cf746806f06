History and readout
-------------------

Three units keep the raw stream and turn accepts into readout records. The history (u_history) writes every
framed crossing into five 512x32 SRAMs, queues the accepts and copies the requested crossing out again. The
configuration unit (u_config) parses the command stream, holds the registers and forms status records. The
readout unit (u_readout) writes both kinds of record into the readout buffer on core_clk and sends them out on
ro_clk. Only the readout buffer and the synchronizers of the flush handshake cross between the two clocks.

Cycles below are those of the interface chapter, with cycle 0 the first aligned word of a crossing and the
record bus valid in cycle 8. The logic of a cycle is loaded into its register at the rising edge that ends it.
An SRAM wrapper samples its address and enable at the edge that ends cycle c, and its read data register holds
the word in cycle c + 2.

History
~~~~~~~

Bank k (u_bank0 to u_bank4) holds links 2k and 2k+1. The word of a crossing goes to the address formed from the
low six bits of its crossing number and the word position.

============== ==================== =================
Address bits   Link 2k, word j      Link 2k+1, word j
============== ==================== =================
8:3            crossing[5:0]        crossing[5:0]
2:0            2j                   2j + 1
============== ==================== =================

The bank writes are registered and follow record_valid. In cycle 8 the words of address 0 are selected from
record_raw and presented to all five banks in cycle 9, then one address per cycle, so that address a is written
from cycle 9 + a and the crossing is complete after cycle 16. record_raw is stable for the eight cycles that the
selection takes. A word that a link did not deliver is 0 on the record bus and is written as such.

The written count counts framed crossings since the voter's last start and saturates at 64. It is cleared by
voter_restart and by the core reset, and it is incremented by every record_valid.

Accept queue
~~~~~~~~~~~~

A framed crossing A with record_accept set requests a copy of T = A - depth. The depth and the octant in effect at
phase 7 are the register values of phase 6, as for the mask on the framing side, so the history takes them from
a copy of the registers delayed by two cycles. The request is judged in cycle 8 in the order of the table below,
and the first rule that applies decides.

============================================================== =======================
Condition in cycle 8                                           Outcome
============================================================== =======================
voter_restart in the same cycle                                dropped, dropped_stale
depth not smaller than the written count, A included           dropped, dropped_stale
four places taken (requests waiting and the copy being read)   dropped, dropped_full
otherwise                                                      queued
============================================================== =======================

An entry holds A, its depth and its octant. It keeps its place until its copy has issued its last read, so a
copy under way counts as one of the four. On voter_restart every waiting request is dropped and counted in
dropped_stale. A copy already under way is finished, unless a crossing with the same low six bits is written
before its last read. That happens only after a restart, because a start keeps the counter's upper bits and can
repeat crossing numbers. The copy engine then issues no further reads, marks the rest of the record as
cancelled, and the readout unit takes the whole record back out of the buffer. Such a copy is counted in
dropped_stale.

The queue raises copy_request in the cycle after an entry is waiting, that is in cycle 10 for a request of
cycle 8. When the readout unit grants a copy, the head entry is checked once more. If the target is more than 56
crossings older than the crossing counter (crossing_now - A + depth > 56), the entry is dropped and counted in
dropped_stale, and the queue answers with copy_skip in the next cycle. Otherwise the copy starts. The age is
registered from the cycle before the grant, which is always the age of the current head entry, because a grant
never follows a change of the head by less than two cycles.

Copy engine
~~~~~~~~~~~

A copy takes 41 slots, one per cycle. Slot 0 carries the header, and slots 1 to 40 read bank 0, then bank 1, and
so on. Within a bank the reads follow the record order, addresses 0, 2, 4, 6 (link 2k) and then 1, 3, 5, 7 (link
2k+1). Only the bank being read is enabled. The read data come back through the wrapper register, are selected
by the bank of the slot and registered as copy_word. With the grant in cycle G, slot s is issued in cycle G + 1 + s
and its word is on copy_word in cycle G + 4 + s, so the 41 words fill cycles G + 4 to G + 44 without a gap. The
engine can take the next grant in cycle G + 41, in which it issues its last read.

======================== ======================================================================================
Word                     Content
======================== ======================================================================================
header                   0xA, octant and depth of the request, crossing number A (interface chapter)
1 to 4                   link 0, words 0 to 3
5 to 8                   link 1, words 0 to 3
4i + 1 to 4i + 4         link i, words 0 to 3
37 to 40                 link 9, words 0 to 3
======================== ======================================================================================

The SRAM macro gives no defined read data when port 0 writes the address that port 1 reads in the same cycle,
so a copy must never read an address of a crossing that is being written. Two rules ensure this.

* A copy of the crossing just written (depth 0) cannot be granted before cycle 11, because the request, the
  decision and the grant are registered. Its first bank then reads address 0 in cycle 13, 2 in 14, 4 in 15 and 6 in
  16, each at least one cycle after the write of cycles 9 to 16. Address 7, the last one written, is read in cycle
  20. A faster grant would break this.
* Any other target is at most 56 crossings older than the counter when its copy starts, so at most 55 crossings
  older than the newest crossing written. The reads end within 41 cycles of the start, during which at most
  six more crossings are written. The newest written is then at most T + 61, and the addresses of T are next
  written by T + 64.

Depth range
~~~~~~~~~~~

The legal depth follows from the history of 64 crossings, the age limit of 56 that keeps a copy clear of
overwriting, and the time a request waits for its copy.

A request of crossing A enters the queue in cycle 8, when the crossing counter already reads A + 1. It finds
at most three places taken, by the copy being read and two waiting requests. The request is judged on the queue
as it stood at the end of cycle 7, so the copy being read started in cycle 7 at the latest. Each copy holds the
write port for 41 cycles, so the request is granted by cycle 7 + 3 x 41 = 130, and its age is taken from cycle
129. The counter
advances at cycles 16, 24 and so on, 15 times up to cycle 129, so the age is at most depth + 16. The age limit of
56 therefore gives

   depth + 16 <= 56, so depth <= 40.

The next counter step falls in cycle 136, so one status record of 5 cycles may come between the copies without
harm. Two or more status records, or a copy that waits for room in the readout buffer, can make such a request
stale, and it is then counted. The CTOC Firmware Specification (section 2.4) allows depths of 0 to 63 with a
power-on default of 37 (section 2.5.1). The queue of four and the 41-cycle copy limit this block to 0 to 40, and
the default of 37 is kept.

Readout buffer
~~~~~~~~~~~~~~

The readout buffer (u_buffer) is a 512x32 SRAM written on core_clk through port 0 and read on ro_clk through
port 1. It holds 12 copy records of 41 words (492 words) and 4 status records of 5 words. Both pointers count
words modulo 1,024, so that a full buffer differs from an empty one.

================= ======= ================================================================================
Pointer           Domain  Use
================= ======= ================================================================================
write position    core    address of the next word written, moved back to the record start on a cancel
record end        core    end of the last complete record
published         core    follows the record end by one count per cycle, Gray coded, synchronized to ro_clk
read address      ro      next word read from the SRAM
delivered         ro      words handed over at the port, Gray coded, synchronized to core_clk
================= ======= ================================================================================

The published pointer moves one Gray step per core cycle, because a jump of a whole record would change several
bits at once and could be captured as a mixed code. The readout side therefore sees a record become visible
over up to 41 core cycles, and it starts a record only when all of it is visible. A record is never started
before it is complete in the buffer, and it can always be finished from the buffer.

The core side counts as used every word written and not yet delivered, plus every word granted and not yet
received. A record is granted only when its whole length fits into the rest of the 512 words. The delivered
pointer counts words at the port rather than SRAM reads, so a word in the read pipeline or the skid buffer is
never overwritten, and the core side knows exactly what a readout reset has lost.

Arbitration
~~~~~~~~~~~

The write port takes one record at a time. The copy engine and the status writer both send their first word 4
cycles after their grant and then one word per cycle. The arbiter therefore only spaces its grants by the length
of the record granted, 41 or 5 cycles, and the records arrive back to back.

The arbiter decides in a cycle in which the previous slot has ended, the handshake is not running and the
readout side has not asked for a flush. A pending status request is granted when 5 words fit. Otherwise a copy
request is granted when 41 words fit. A copy is therefore never granted while a status request is pending, even
when 5 words would not fit either. A copy_skip ends the slot at once, and the arbiter decides again in the cycle
after the skip.

STATUS_REQUEST sets a pending flag, and further requests are merged with it until it is granted. A request
taken after the grant is a new request. The status writer captures the flags, links_up, voter_running, the
counters, the registers and crossing_now three cycles after its grant, in the cycle in which it forms the header,
and sends these values in all five words. The clear pulse follows a CLEAR_ERRORS byte by one cycle and the flags
and counters are 0 from the cycle after the pulse, so a CLEAR_ERRORS is included when its byte was taken two or
more cycles before the header is formed. A CLEAR_ERRORS sent ahead of the STATUS_REQUEST is therefore always
included.

Readout side
~~~~~~~~~~~~

The readout side reads only published words. The read data pass the wrapper register and then either go straight
into the output register or wait in a skid buffer of three words. ro_data and ro_valid come from the output
register, which holds its word while ro_ready is low. A read is issued only while the read pipeline and the skid
buffer together hold fewer than three words, so nothing is ever dropped, and with ro_ready high one word leaves
in every ro_clk cycle.

The record framing comes from the header type, 0xA for 41 words and 0x5 for 5 words. A header enters the output
register only when the published pointer shows the whole record. A record is started when its header is on
offer, and it is finished when its last word has been taken.

Flush handshake
~~~~~~~~~~~~~~~

The two sides agree through three flags, each synchronized by a sync_bits wrapper in the other domain. The
published and delivered pointers have no reset. They hold their values through a reset of their own domain and
are cleared only inside the handshake, while the far side ignores them.

============== ======= ============================ =========================================================
Flag           Domain  Reset value                  Meaning
============== ======= ============================ =========================================================
flush_request  core    1 (set by the core reset)    the core side asks for a flush
flush_needed   ro      1 (set by the readout reset) the readout side has lost its state and needs a flush
flush_done     ro      0                            the readout side has flushed and cleared its pointers
============== ======= ============================ =========================================================

The synchronizers reset to 0 with the domain that receives them. The core side goes through the following states.

1. Running. Records are granted and written. When flush_needed is seen, no further grant is made and the core
   side goes to 2.
2. Draining. Words still arriving for granted records are counted and not written. When none is outstanding,
   and at least four cycles after entering, one flush_losses event is counted if a word was discarded or the
   record end differs from the delivered pointer. flush_request is raised.
3. Requesting (also the state after a core reset). When flush_done is seen, the write position, the record end
   and the published pointer are cleared to 0 and flush_request is lowered.
4. Releasing. When flush_done is seen low again, the core side returns to 1.

The readout side goes through the following states.

1. Waiting (the state after a readout reset). ro_valid is low. When flush_request is seen, the side goes
   directly to the flush of step 3.
2. Running. Records are read and sent. When flush_request is seen, the side goes to finishing.
3. Finishing. The record on offer or partly taken is sent to its end, and no further header is offered. When no
   record is in progress, the read pipeline and the skid buffer are emptied, the read address and the delivered
   pointer are cleared to 0, flush_needed is lowered and flush_done is raised.
4. Done. When flush_request is seen low, flush_done is lowered.
5. Resuming. After two more ro_clk cycles the side returns to running. These cycles let the cleared write
   pointer, which changed several bits at once, pass its synchronizer. A flush_request seen here comes from a
   new core reset, and the side flushes again at once (the pointers go from 0 to 0) and raises flush_done.

After a core reset the readout side thus finishes the record it had started, including one whose header it
offered in the two or three ro_clk cycles before it saw flush_request, and discards the rest of the buffer. After
a readout reset ro_valid stays low through the reset and the handshake, the core side discards the record it was
writing and those it had granted, and everything published but not delivered is lost and counted once. The first
record after any flush starts with its header.

Unit signals
~~~~~~~~~~~~

All signals between the three units are on core_clk and leave a register.

================== ============ ============ ==============================================================
Signal             From         To           Meaning
================== ============ ============ ==============================================================
copy_request       u_history    u_readout    a request waits in the queue
copy_grant         u_readout    u_history    one-cycle grant of a copy slot
copy_skip          u_history    u_readout    the granted request was dropped, the slot is free
copy_word_valid    u_history    u_readout    copy word valid, 41 in a row from the grant cycle plus 4
copy_word_cancel   u_history    u_readout    the record is to be taken back out of the buffer
copy_word          u_history    u_readout    copy word (32 bits)
status_request     u_config     u_readout    a status request is pending
status_grant       u_readout    u_config     one-cycle grant of a status slot
status_word_valid  u_config     u_readout    status word valid, 5 in a row from the grant cycle plus 4
status_word        u_config     u_readout    status word (32 bits)
cfg_depth          u_config     u_history    depth register
cfg_octant         u_config     u_history    octant register
clear_errors       u_config     all          one-cycle pulse in the cycle after the CLEAR_ERRORS byte
dropped_full       u_history    u_config     counter (8 bits)
dropped_stale      u_history    u_config     counter (8 bits)
flush_losses       u_readout    u_config     counter (8 bits)
================== ============ ============ ==============================================================

A command byte taken in cycle b is decoded in that cycle, so a new register value is seen from cycle b + 1. The
framing side loads cfg_mask at the end of phase 6 for phase 7, and the history delays the depth and the octant
to the same point, so both use a new value from the first phase 7 two or more cycles after the last byte. The
command inputs therefore reach the registers through the decode logic without an input register, which the
6.1 ns input delay leaves room for. The parser holds no state across a core reset and takes a byte in the first
cycle after the release.

Unit tests
~~~~~~~~~~

``make readout-test`` runs the unit tests in tests/readout with Verilator, and the subsystem test once more in
Icarus as a four-state run. The SRAM model is a copy of the kit's model made at build time, in which a read and
a write of one address in one cycle stop the run.

=================== ============================================================================================
Test                Checks
=================== ============================================================================================
command_parser_tb   packets, rejects, register timing, command_errors, CLEAR_ERRORS, merged status requests and
                    the five status words, against a cycle model, with core resets at random times and a byte in
                    the first cycle after each release
copy_engine_tb      bank addressing and every copied word, the accept queue and both drop counters against a
                    cycle model, copies of depth 0 with the fastest grant, copies back to back, requests too old,
                    restarts that repeat crossing numbers, and no stale drop at depth 40 with the readout side at
                    full rate
flush_tb            whole records in order, status priority, back-pressure, full rate without gaps, one Gray step
                    per pointer change, and the flush handshake with core and readout resets at random times in
                    mid-traffic, against record epochs and the flush_losses count
subsystem_tb        the three units connected, copy records at the port against the crossings written, and in
                    the Icarus run no unknown control output after the resets
=================== ============================================================================================
