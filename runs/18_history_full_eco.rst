History full as a functional ECO
================================

Release 1.3 makes status word 3 bit 30 "history full": 1 once the count of framed crossings written since the
voter's last start has reached 64 (accept_queue's written_count[6]), captured when the status header is formed.
Release 1.2's RTL, bench, constraints and flow stay as they are. The change is eco/rtl.patch (with eco/model.patch
and eco/tb.patch for the reference model and the testbench), applied by ``make eco1-source`` to a copy under
build/eco1, and a scripted stage on release 1.2's routed database, ``make eco1``.

Base database
-------------

Release 1.2 was rebuilt by ``make views`` from a fresh clone of b4a1e32 into an empty build folder on this
machine (fifteen cores, the Makefile's thread counts, 12:29 to 16:42 UTC). Every printed figure of the flow and
both ECO rounds equalled run 17's: 13,113 gates downsized (49,276 um2), 473 slew violations (471 resized, 115
buffers), 11 hold buffers, antenna rounds of 82, 4 and 1 nets (152, 8 and 4 diodes), setup +0.117 and hold
+0.037 ns after the first round, and 16 early-branch cells at 2.918 to 3.445 ns in the second. The hand-off
views that it wrote (LEF, three Liberty views, both SDC files) are byte for byte release 1.2's committed views.
So the build repeats on this machine as on run 17's. The clean rebuild on another machine of the same kind parted
in the first round's detailed route (release notes, Known limits of release 1.2); its logs were not available here,
so the cause of that difference was not found, and the figures that moved there are stated in the release notes.

The cone
--------

The patched RTL was synthesized as the flow does it (``make eco1-synth``). flow/scripts/eco_cone.tcl read the
fan-in cones of the two registers that the patch changes from that netlist, with synthesis buffers read as wires:

===============================================  ===============================================================
Register                                         Cone in the resynthesized netlist
===============================================  ===============================================================
u_config/u_status/word3_history_full (new)       edfxtp_1, D from u_history/u_queue/written_count[6], DE from
                                                 grant_delay[2]
u_config/u_status/status_word[30]                a21o_1, nor2_2, o21ai_0, mux2i_1 and nand2_1 over next_word[0]
                                                 to [3], grant_delay[2], word4[30], status_word[30] and the new
                                                 register
===============================================  ===============================================================

flow/scripts/eco_functional.tcl rebuilt them in release 1.2's final database: the new register as a
sedfxtp_1 under its synthesized name, five gates eco1_gate_0 to eco1_gate_4, and six nets eco1_net_0 to
eco1_net_5. Release 1.2's next-state gates of status_word[30] (u_config/u_status/_350_, o41ai_1, and _349_,
mux2i_1) were left without a load and swept. The new flop hangs from clknet_eco_split_62, the leaf that clocks
status_word[30], takes its scan enable from that leaf's net6378, and joins chain 12 between word4[31] and
status_word[31], so chain 12 now holds 2,052 flops and the block 12,972.

Placement and wiring
--------------------

Only the new cells were placed, with every other cell locked, into sites that the fill held. On the first trial
(on release 1.2's 5_route.odb) held met1 crossed the pins of the new flop and of three gates, and the router left
two met1 shorts against held net net5428 after 64 iterations. The script now moves each new cell to the nearest
free site, within six rows and 30 um, that has no held met1 over its pins. Four cells moved (2 to 36 um); two
stayed, and the three held nets over them (net5428, record_raw[197], u_link1/net4610) were routed again.

flow/scripts/eco_route_held.tcl routed the 23 changed nets alone. A scratch session read the patched design from
DEF, made every other net special with its wiring as special wires, and ran global and detailed routing; the
new wiring was then copied into the database net by net. From its report::

    ECO nets routed: 23 of 23
    ECO nets open: 0
    DRC violations left by detailed routing: 0
    held signal nets: 63470, unchanged 63470
    held clock nets: 1087, unchanged 1087

Its check of the whole block lists four li1 minimum-step markers on held nets far from the ECO (at y 93 and
1,500 um); the same four are in release 1.2's database, whose sign-off DRC passes.
