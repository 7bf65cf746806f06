First route to GDS: stock clock tree
====================================

Flow run of commit 84d1b4e (the framing start with the newest-tag rule, before finding T1 was fixed) with the
stock clock tree, taken through detailed routing, fill and GDS (build/run06). It is the first run of the committed
flow to reach a routed database, and the first to be judged by a whole ``signoff run`` (record 06 sign-off below).

=============================== ======================================================================
Stage                           Result
=============================== ======================================================================
placement (3_4 resize)          43 minutes, 4,571 buffers in 2,062 nets from repair_design
clock tree and repair           setup -2.496 ns before repair, -0.201 ns after (u_tracks/pair_partial),
                                1,756 hold buffers, most on the rx_data input registers
global route                    no overflow, 23.51% usage; after repair -0.026 ns on 6 endpoints
antenna repair after GRT        225 s, 1,591 violations down to 26 in five rounds
detailed route                  1 h 56 min on 6 threads, 23 rounds, 0 violations; 149 diodes inserted
                                and routed again, 0 antenna violations
=============================== ======================================================================

The antenna repair that ran for over 50 minutes in run 04 took under 4 minutes here with the same script. Run
04's database was not kept, so the cause was not found.

The layout (the flow's final picture) shows the logic packed into the central band between the macro rows, with
the west strip beside the link pins almost empty: the link front ends are not in their pin slices.

Own scripts on this run: scan shift through all 16 chains of 6_final.v passes (12,971 flops, 256 bits checked per
chain after 2,050 shift cycles). The floorplan check on 6_final.odb passes 19 of 20 items. Utilization outside
the keep-out is 48.57%, against 46% placed, because the clock trees, hold buffers and repair add 2.4 points. The
check allows 2 points.
