Reference model
===============

The reference model (model/octant_model.py) gives the behaviour of the interface chapter at the level of
crossings and records. It is written in Python 3.11 with the standard library only, from the interface chapter
alone, and it is the source of the expected east outputs that the testbench compares against. Its own tests are
in tests/model/ and run with ``make model-test``.

Scope
-----

The model takes, for every crossing, the words that each link delivered and returns what the block makes of
them. A link that was not aligned delivers nothing, and a late link delivers fewer than four words. The model
then qualifies every record, decides whether the crossing is framed and computes the outputs.

=============================== =========================================== ====================================
Function                        Entry point                                 Covered
=============================== =========================================== ====================================
link words                      ``pack_record``, ``pack_words``             data packing, marker, accept, tag
                                                                            bits, test bit, even parity
test records                    ``walking_data``, ``walking_ok``            walking one and its check
record checks                   ``is_good``, ``Record.in_order``            good record, order of tracks and
                                                                            clusters
one crossing                    ``evaluate_crossing``                       participating links, framing
                                                                            majority, contributing records,
                                                                            voted accept, per-crossing flags
L1 word                         ``l1_word``                                 sums, count, tag, voted accept
L2 lists                        ``sorted_tracks``, ``sorted_clusters``      top 16 tracks, 20 clusters, order
                                                                            of equal keys, empty slots
commands                        ``CommandParser``, ``Concentrator.command`` opcodes, payload checks, rejects,
                                                                            command_errors, reset values
history and accepts             ``Concentrator.crossing``                   history of 64, written count, accept
                                                                            queue, dropped_full, dropped_stale
records                         ``copy_words``, ``status_words``            copy and status record formats
=============================== =========================================== ====================================

``Concentrator`` holds the state that lasts across crossings: the registers, the flags, the counters, the
voter's crossing counter and written count, the history, the accept queue and the readout buffer. ``start``
sets the counter's low three bits to the target tag, and an unframed crossing restarts the voter, which clears
the written count and drops the queued requests. Each call of ``crossing`` stands for phase 7 of one crossing
followed by eight core cycles of the write port.

The readout is modelled as ideal. ro_ready is always high and the buffer drains one word per ro_clk cycle, at
625 ro_clk cycles per 824 core cycles, with no synchronizer delay on the pointers. A record is written one word
per core cycle, becomes readable when complete, and is started only when the buffer has room for all of it. A
pending status record goes ahead of the oldest queued copy. The request being copied keeps its place in the
queue of four until its copy ends, as the specification chapter states. The queue and buffer outcomes are
therefore exact only where they do not hang on a few cycles, and tests that rely on them leave that margin.

Vector files
------------

``make vectors`` runs model/gen_vectors.py, which writes four cases into tests/cases/. Every case is generated
from a fixed seed, so the files are the same byte for byte on every run, and the test
``test_vectors_match_generator`` fails when the committed files differ from the generator's output. Every
file begins with one ``//`` comment line, which $readmemh skips in Icarus and Verilator, and every value after
it is hexadecimal.

==================== ======== ================================================================================
File                 Width    Line n (after the comment)
==================== ======== ================================================================================
<case>_links.mem     32       raw word k of link i in crossing c at n = 40c + 4i + k
<case>_l1.mem        64       expected l1_data of crossing n
<case>_l2track.mem   256      expected l2_track of crossing n
<case>_l2cluster.mem 240      expected l2_cluster of crossing n
<case>_info.mem      32       number of crossings, depth, link mask (in that order)
==================== ======== ================================================================================

The link words have correct markers, tags and parity, and the crossing number of line 0 is drawn from the seed,
so the tags start at an arbitrary value. Every crossing is expected to be framed with all unmasked links good.
The tracker cannot predict a tag before it has seen a complete record, so crossing 0 of each case is only a
lead-in and cannot be framed. The testbench finds the first framed crossing from the tag in l1_data and compares
from there. The depth and the link mask in the info file are to be written with SET_DEPTH and SET_MASK before
the links start.

======= ========= ====== ====== ===============================================================================
Case    Crossings Depth  Mask   Content
======= ========= ====== ====== ===============================================================================
random  64        37     000    random records with equal keys drawn from small pools, empty entries, all-empty
                                records (link 6 for crossings 16 to 31), test records, a crossing of test
                                records only (40), of empty records only (41) and at full scale (42)
ties    32        37     000    pT and phi from a few values shared by every link, crossings in which all links
                                send the same keys, and empty entries whose other bits are not zero
masked  32        20     224    links 2, 5 and 9 masked while they send the largest keys with accept set
order   32        37     000    records with tracks or clusters out of order, test records with a broken
                                walking one
======= ========= ====== ====== ===============================================================================

Readings
--------

The interface chapter leaves a few points open. The model reads them as follows, and the vector files depend
on the first two.

A masked link does not take part, so its record is never counted as good. It adds nothing to the framing
majority, the accept vote or the sums, and its words are stored as 0 in the history.

An empty entry of a contributing record is passed on unchanged, bits below the key included, and sorts among the
other empty entries by link and position.

The pattern check looks at the words a test record has delivered, so a late test record is judged on its part.
Word 0 decides whether a record is a test record. A marker in words 1 to 3 does not by itself make a record bad.

The sync flag is set only at framed crossings. The pattern check is made on every delivered test record, and the
order check on every good normal record, of an unmasked link, whether or not the crossing is framed.

A restart drops every queued request except the one whose copy is being written, which is finished. A status
request that arrives while a status record is being written is a new request, not a merged one.

At a start the counter keeps its upper bits and takes the target tag as its low three bits, without a carry.

Limits
------

The model has no notion of core cycles within a crossing, so it does not check the L1 and L2 latencies, the
phases at which words are delivered, or the two cycles between a command and the phase 7 that first uses it.
A command given between two calls of ``crossing`` applies to the second of them.

The framing start is not modelled. The caller gives the target tag to ``start`` and states which links are
aligned and what each delivered. The tag tracker, the hunt for a valid marker, the choice of the target tag, a
link left out at a start, the header timeout, realignment, and the restart requested by a link that is late four
times are left to the testbench. Header timeouts and overflows are inputs to ``crossing``, which sets their flags
and removes timed-out links from the participating set.

Link storage, skew, the flush handshakes and every reset other than a fresh ``Concentrator`` are outside the
model, so flush_losses is never counted and ro_ready back-pressure is not modelled. Scan is outside it too.
