East datapath
-------------

Three units turn each framed crossing on the record bus into the east outputs. The L1 summer (u_l1) adds the
L1 fields, the track sorter (u_tracks) keeps the 16 best tracks, and the cluster merger (u_clusters) sorts the 20
cluster slots and delays them through the cluster SRAM. All three start from record_valid in cycle 8 and read
record_raw, record_contribute, record_accept and record_crossing while they are stable, which the record bus
guarantees until the next record_valid, at least 8 cycles later. l1_valid is high in cycle 12, and l2_valid with
both lists in cycle 32.

Cycles below are those of the interface chapter. The logic of a cycle is evaluated during that cycle and loaded
into its register at the rising edge that ends it. Every register bank of the three units loads once per crossing
through its own clock_gate, enabled by one bit of a shift register that follows record_valid (bit c high in cycle
c). The gates take scan_enable as their test enable. Only those shift registers, l1_valid, l2_valid and the
delay line counters are reset by the core reset, so after a reset the units are idle, every crossing in flight
is dropped, and the data outputs keep their last values.

L1 summer
~~~~~~~~~

Each of the eight L1 sums is a tree of ten 3-bit fields, masked by record_contribute. The first level adds the
five fields of links 0 to 4 and the five of links 5 to 9 (0 to 35, 6 bits each), and the second adds the two
halves into the 7-bit sum. The count is the number of ones in record_contribute. The tag is record_crossing[2:0].

===== ============================================================ ================ ====
Cycle Logic                                                        Register         Bits
===== ============================================================ ================ ====
8     mask, 16 half sums, count                                    half_sums, count 104
      (tag and accept are taken as they are)                       tag, accept
9     eight 7-bit sums, L1 word assembled                          word             64
10    none, transport towards the east edge                        word_east        64
11    none                                                         l1_data          64
===== ============================================================ ================ ====

The output registers l1_data and l1_valid are placed at the east edge. word_east has no logic in front of it and
can be placed anywhere between the summer and the edge, which splits the way across the die into two cycles.

Merge networks
~~~~~~~~~~~~~~

Both sorters are built from compare-exchange elements on entries that carry their rank in their upper bits.
An element puts the entry of lower rank on its first output. The rank is unique because it ends in the link
number and the position in the record, so the tie rules of the interface chapter need no further logic. The
networks are assembled from four modules.

================ ===========================================================================================
Module           Function
================ ===========================================================================================
compare_exchange one element
odd_even_merge   levels of Batcher's odd-even merge of two sorted lists, the first in positions 0 to SIZE/2-1
                 and the second from SIZE/2 on. With USED below SIZE the positions from USED up are taken as
                 entries ranked last, which never move, so their elements are left out.
bitonic_merge    levels of the bitonic merge of a bitonic sequence
top_select       the better of entry i of one sorted list and entry SIZE-1-i of the other, which gives the SIZE
                 best entries of both as one bitonic sequence
================ ===========================================================================================

Each merge can be cut between any two levels, so the pipeline registers sit where the level count requires. A
level is one 12- or 13-bit compare and a 2:1 multiplexer, and a cycle holds at most three levels. The first cycle
holds two, because record_raw arrives from the link front ends along the west edge.

Track sorter
~~~~~~~~~~~~

A track entry is 22 bits: {~pT, link, position, track[9:0]}, with the rank in its upper 12 bits, so the lowest
rank is the highest pT. A slot of a record that does not contribute enters as track 16'h0000. Within a link the
tracks arrive in rank order.

The ten 4-track lists are merged in pairs (links 0 and 1, 2 and 3, up to 8 and 9) by five odd-even merges of 4+4
(9 elements, 3 levels each). The pairs of links 0 to 3 and of links 4 to 7 are merged by two odd-even merges of
8+8 (25 elements, 4 levels each). A top_select of the two 16-track lists and a bitonic merge of 16 (32 elements,
4 levels) give the best 16 of links 0 to 7, sorted. A second top_select with the 8 tracks of links 8 and 9 and a
second bitonic merge give the result. The network has 159 full elements and 24 selects in 17 levels.

===== ======= ================================================================ ============= =======
Cycle Levels  Logic                                                            Register      Entries
===== ======= ================================================================ ============= =======
8     1-2     pairs, levels 1 and 2                                            pair_partial  40
12    3-5     pairs, level 3; links 0-3 and 4-7, levels 1 and 2                quad_partial  32
16    6-8     links 0-3 and 4-7, levels 3 and 4; top_select                    octet_best    16
16    3       pair of links 8 and 9, level 3 (from pair_partial)               tail_list     8
20    9-11    bitonic merge, levels 1 to 3                                     octet_partial 16
24    12-14   bitonic level 4; top_select with tail_list; bitonic level 1      final_partial 16
31    15-17   bitonic levels 2 to 4                                            l2_track      16
===== ======= ================================================================ ============= =======

The banks load four cycles apart so that the last one, final_partial, still holds its crossing in cycle 31. The
tracks of links 8 and 9 skip banks. tail_list is loaded at the end of cycle 16 from pair_partial, which was
loaded at the end of cycle 8, and final_partial reads tail_list in cycle 24. Both reads fall within the 8 cycles
for which a bank holds one crossing, so a new crossing 8 cycles after the last one overwrites neither too early.
l2_track holds 16-bit tracks ({~rank[11:6], entry[9:0]}), entry 0 in the lowest bits.

Cluster merger
~~~~~~~~~~~~~~

A cluster entry is 17 bits: {phi, link, position, cluster[3:0]}, with the rank in its upper 13 bits. A slot of a
record that does not contribute enters as cluster 12'hFFF.

The ten 2-cluster lists are merged in pairs by five odd-even merges of 2+2 (3 elements, 2 levels each). The pairs
of links 0 to 3 and of links 4 to 7 are merged by two odd-even merges of 4+4, and those two lists by one of 8+8.
The 4 clusters of links 8 and 9 are then merged into the 16 by an odd-even merge of size 32 with USED at 20 (33
elements, 5 levels). The network has 91 elements in 14 levels.

===== ======= ================================================================ ============= =======
Cycle Levels  Logic                                                            Register      Entries
===== ======= ================================================================ ============= =======
8     1-2     pairs                                                            pair_lists    20
9     3-5     links 0-3 and 4-7                                                quad_lists    16
10    6-8     links 0-7, levels 1 to 3                                         octet_partial 16
11    9-11    links 0-7, level 4; links 8 and 9 added (from pair_lists),       all_partial   20
              levels 1 and 2
12    12-14   levels 3 to 5                                                    sorted        20
===== ======= ================================================================ ============= =======

sorted holds the list in the bit order of l2_cluster, 240 bits, from cycle 13 for 8 cycles.

Cluster delay line
~~~~~~~~~~~~~~~~~~

The sorted list is written into the 256x32 cluster SRAM (u_delay/u_ram) as eight words and read back into the
output registers. Word w holds bits 30w+29:30w of the list in its bits 29:0, and bits 31:30 are written as 0.

======== ==============================================================================================
Cycle    Delay line
======== ==============================================================================================
13-20    word w written in cycle 13+w at address {write_slot, w}
22-29    word w read in cycle 22+w at address {read_slot, w}
24-31    word w in the wrapper's read register in cycle 24+w, loaded into assembly word w for w below 7
31       word 7 and the seven assembly words loaded into l2_cluster
======== ==============================================================================================

Each crossing takes one slot of eight words. write_slot steps after the eighth write and read_slot after the
eighth read, and both are cleared by the core reset, so every crossing is read from the slot it was written to.
The reads of a crossing start two cycles after its last write. The slot is not written again until 32 crossings
later, at least 256 cycles, so a read never meets a write at the same address, and the line could hold 32
crossings. The read data are registered in the SRAM wrapper beside the macro and go from there straight to the
assembly and output registers, without logic in between.

===================== ===== ===================================================================================
Register              Bits  Function
===================== ===== ===================================================================================
write_word            3     word being written, reset 0
write_slot            5     slot of the next crossing to be written, reset 0
read_pending          2     start of the reads, two cycles after the last write
read_word, read_slot  3, 5  as for writes
data_pending          2     read data of word 0 present, two cycles after its read
data_word             3     word in the wrapper's read register
assembly              210   words 0 to 6, one gated bank per word
l2_cluster            240   output registers, loaded in cycle 31
===================== ===== ===================================================================================
