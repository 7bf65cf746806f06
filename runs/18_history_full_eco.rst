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
So the build repeats on this machine as on run 17's. A whole ``signoff run signoff/octant_concentrator.toml`` on
that database (build/signoff/octant_concentrator, 16:43 to 18:58 UTC, seven jobs beside the ECO's runs) ended::

    SIGNOFF PASS octant_concentrator: 30 passed; not applicable: frozen, rebuilt, levels, faults

with run 17's figures to the last digit: setup +0.032411 ns and hold +0.041268 ns, power 164.17 mW, cell area
889,426 um2, clock-pin slew 147.786 ps, and its record check passing against runs/signoff.csv. Release 1.2's
configuration has no rebuilt entry now, since views/ holds release 1.3's views; its rebuilt views were compared by
hand instead and equal the committed views of b4a1e32. The clean rebuild on another machine of the same kind parted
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

Frozen figures and own scripts
------------------------------

``signoff run signoff/octant_concentrator_eco1.toml --only frozen`` on the ECO's database, against release 1.2's
(build/signoff/eco1_frozen)::

    figures: cells_added=6 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=25

Ports, pins, pin order and outline show no change. Placement shows the two swept gates, the clock tree the new
flop, and the layers met1 to met4 the 25 nets of the except list: the 23 that the ECO stage routed and the two
nets of the swept gates, whose wiring went with them. With that list the check passes 14 of 14 items.

The project's own scripts on the ECO's database:

========================================  ===========================================  ============================
Script                                    Run 18                                       Run 17
========================================  ===========================================  ============================
make scan-shift                           16 of 16 chains, 12,972 flops, chain 12      16 of 16, 12,971 flops
                                          2,052
make reset-x-eco1 (patched RTL)           3 of 3 known after reset                     3 of 3 (released RTL)
make clock-trees, core_clk ss             2.914 / 3.486, skew 0.572, 10,269 sinks      2.914 / 3.486, skew 0.572
make clock-trees, core_clk tt / ff        1.642 / 1.991, 1.095 / 1.326                 the same
make check-floorplan                      20 of 20, utilization 47.89%                 20 of 20, 47.89%
hold buffers (make views)                 1,717, 16,296.9 um2, 1.87% of 873,523 um2    1,717, 1.87% of 873,473 um2
========================================  ===========================================  ============================

The clock-tree script read the hand-off's extraction (build/handoff), made with the same OpenRCX rules as the
sign-off's, because the sign-off run's own extraction was not yet written. The core_clk tree is unchanged to the
picosecond: the clock leaf that the new flop joined was routed again, and its sinks stay inside the tree's spread.

Bench and mutants on the patched copy
-------------------------------------

eco/tb.patch changes the check of word 3's reserved bits into a check of bit 30 against the history count that the
bench tracks, and adds ``+test=history`` (ten bench runs in all). ``signoff run --only lock,design,bench`` on the
patched copy passed 25 of 25 bench items; the mutants drawn on the patched RTL were caught 29 of 30 and 18 of 20
in control, with the three survivors of release 1.2. None of the drawn mutants fell on the ECO's logic, so the new
checks were shown to fail on scratch copies instead: with the released RTL (bit 30 always 0) the history run
failed with 24 errors, such as ``history full 0 with the header 1 cycles after the cycle that counts the 64th
crossing, expected 1``, and with the bit forced to 1 it failed with ``history full 1 after a restart, expected 0``.
The first form of the bench counted a crossing at its phase 7 and failed on the patched RTL, which counts it in
cycle 8 as the history chapter of the specification gives; doc/interface.rst now states that cycle.

Sign-off of the ECO configuration
---------------------------------

A whole ``signoff run signoff/octant_concentrator_eco1.toml --record`` started at 8dda2bb (build/signoff/run18,
eight jobs, from 18:02 UTC). Rebuilt (7 of 7: the LEF, Liberty and SDC views and the hold-buffer report equal
those that make views wrote), lock, design, size, structure, frozen (14 of 14), equiv (the ECO netlist against
the resynthesized patched RTL, 6 of 6), bench (25 of 25), lvs, crossings, drc, parasitics, electrical, slack (45
of 45, both modes at every corner), corners, macros, power, ir, mutants, exceptions, clocks, sdc and constrained
passed by 20:01 UTC. Antenna failed::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: eco1_net_1 on met3 at eco1_gate_0/A1 (ratio 460.90, at most 400.00)

eco1_net_1 joins eco1_gate_1 (nor2_2), placed beside its inputs next_word[0] and next_word[1] at x 922 um, to
eco1_gate_0 (a21o_1) about 100 um east, and the router took it on met3. The ECO stage checks no antenna rule on
its new wiring. flow/scripts/eco_timing.tcl had counted one antenna net on the trial ECO database (built on
release 1.2's 5_route.odb), and that net was not looked up then. A diode at eco1_gate_0/A1, or eco1_gate_1 placed beside its
load, then the held route again, is the next step. The run ended at about 20:15 UTC::

    SIGNOFF FAIL octant_concentrator_eco1 (not signed off): 30 passed; failed: antenna; not applicable: levels, faults, record

With a failed check the run wrote no rows to runs/signoff.csv.
