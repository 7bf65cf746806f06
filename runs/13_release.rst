Release run
===========

Database: build/flow/results/sky130hd/octant_concentrator/eco/6_final.odb, the ECO variant that ``make eco``
built at commit bd7899f on run 12's base flow (``make final`` at a5d01f2 from an empty build folder; no flow
input up to 6_final.gds changed between the two commits). Detailed routing and the ECO stage ran at fourteen
threads, the other stages at six. Sign-off configuration, views and hold-buffer report of commit 1a3890e, which
changes no input of the flow either.

What changed since run 12
-------------------------

Only the ECO stage's database. eco.tcl wrote run 12's database after extract_parasitics, which drops the
router's patches (1,204 met3 minimum-area faults and one met1 spacing fault at sign-off). It now writes the
database first, and copies the input file when a round keeps it (bd7899f). The rebuilt stage repeated round 1 to
the same figures (95 clock leaves split, setup +0.123 ns and hold +0.028 ns on its own extraction, no antenna
violation) and round 2 kept its result.

A dump of the rebuilt database by flow/scripts/layout_dump.tcl (instance boxes by unit, blockages and pins)
equals run 12's byte for byte, so runs/layout.png, drawn from run 12's dump, shows run 13 as well.

Checks run one at a time first
------------------------------

- ``signoff run --only routing`` (build/signoff/routing_fix, at commit bd7899f): no routing fault; it
  failed only on the two then-stale routing rows of signoff/pending, which were removed (abb9d11).
- ``signoff run --only drc`` (build/signoff/drc13, -j 12, 2,797 s): the deck's 236 KLayout rules find nothing;
  it failed only on the two then-stale DRC rows, which commit 1a3890e removes::

      FAIL  drc          3 of 5 items passed, 2797 s
              fail pending/rule/m3.6: nothing fails under the pending row octant_concentrator:drc:rule/m3.6: remove the row
              fail pending/rule/m1.2: nothing fails under the pending row octant_concentrator:drc:rule/m1.2: remove the row

- ``signoff run --only parasitics`` (build/signoff/p13, -j 3, 395 s), for the own scripts below.
- ``make hold-buffers`` and ``make handoff`` on that extraction: the hold-buffer report gives run 12's figures
  again (1,711 hold buffers, 16,236.8 um2, 1.76% of 920,309 um2), and the LEF, the three Liberty views and both
  SDC views equal the committed ones byte for byte.

Whole sign-off
--------------

A run with both ``--release`` and ``--record`` stops at once (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), so two whole runs were made side by side on the same
database at commit 1a3890e, each at -j 7, beside the clean rebuild below.

With ``--record`` (build/signoff/run13, 5,719 s to the last timed check)::

    SIGNOFF PASS octant_concentrator: 30 passed; not applicable: frozen, levels, faults, record

It rewrote runs/signoff.csv with the values that run 12 had recorded: all 17 figures are equal.

With ``--release`` (build/signoff/release13, 6,370 s)::

    PASS  lock, rebuilt, design, size, structure, placement, lvs, drc, bench, coverage, antenna, equiv, crossings,
          grid, gatesim, macros, power, parasitics, electrical, slack, corners, rtl, ir, exceptions, clocks, sdc,
          constrained, routing, mutants, goals, record (19 of 19 figures within 2% of runs/signoff.csv)
    N/A   frozen, levels, faults
    SIGNOFF PASS octant_concentrator: 31 passed; not applicable: frozen, levels, faults

The two runs' figures are equal to each other and to run 12's, except routing (0 violations, run 12: 1,206) and
DRC (0, run 12: 1,205) and the bench's simulation time. Signoff's own lines on run 13:

- setup 0.12258 ns at ss, mode func, u_voter/link_masked[5] to u_voter/state[3]; 4.0046 ns at ff;
- hold 0.027532 ns at ff, mode func, u_tracks/quad_partial[1] to u_tracks/octet_best[1]; 0.33377 ns at ss;
  mode shift 0.045275 ns at ff (u_tracks/octet_partial[314] to the scan input of u_tracks/tail_list[72]);
- output hold in shift 0.31818 ns at ff at scan_out[0], removal 0.083955 ns at ff (u_rx_reset2);
- clock-pin slew at tt 140.29 ps at u_history/u_bank1/read_data[9], 0 of 12,971 pins over 150 ps, both modes;
- port-register skew at ss: core_clk 0.22367 ns (mean 3.284 ns), ro_clk 0.11259 ns, scan_clk 0.54513 ns;
- no pin over a slew, capacitance or fanout limit; worst slew 0.8469 ns at history bank 2's addr1[3] at ss;
- no antenna violation; routing: 0 opens, 0 shorts, 0 rule violations of 64,448 signal nets;
- power 165.7 mW on test=workload at tt, 100% of 231,558 pins annotated; static IR drop 0.471% (8.48 mV) on
  VDD at history bank 3 and 0.447% (8.04 mV) on VSS at history bank 1;
- mutants 29 of 30 (96.7%), control 18 of 20 (90%); coverage 98.0% lines, 98.3% branches.

Its notes (what it left out or estimated) are those of run 12: the SRAMs are black boxes to DRC and LVS and
have typical timing views only, density is not checked, equivalence and the RTL comparison hold scan_en and
test_mode at 0, 308 of 40,152 compare points rest on random cycles, power leaves glitches out, IR drop is static
with ideal supplies at the strap ends. doc/release_notes.rst lists them.

Own scripts
-----------

On the same database with build/signoff/p13's parasitics:

=================================  ======================  ===========
Item                               run 13                  state
=================================  ======================  ===========
core_clk ss min / max / skew (ns)  2.965 / 3.735 / 0.770   open
core_clk tt min / max / skew (ns)  1.640 / 2.075 / 0.435   met
core_clk ff min / max / skew (ns)  1.103 / 1.382 / 0.279   met
rx_clk at ss, worst skew /         0.107 (rx_clk8) /       met
insertion (ns)                     2.094 (rx_clk0)
clock pins over 150 ps             0 at every corner       met
hold buffers                       1,711, 16,236.8 um2     met
                                   (1.76%)
floorplan and scan targets         19 of 20 checks pass    open
                                   (utilization 48.67%)
scan shift                         16 of 16 chains         met
four-state reset                   3 of 3 outputs known    met
=================================  ======================  ===========

These equal run 12's. The core_clk tree at ss and the routed utilization stay in signoff/pending after four and three
attempts.

Clean rebuild
-------------

A fresh clone of abb9d11, whose flow inputs equal bd7899f's and the release commit's, with an empty build folder
(/var/cache, outside the main checkout) ran ``make final`` at nice 10 beside the two sign-off runs (2 hours 47
minutes to 6_final.gds) and then ``make eco`` (69 minutes; round 1 read setup +0.123 ns and hold +0.028 ns, and
round 2 kept its database, FLW-0733 and FLW-0734 as in run 13). The clone was then moved to commit 2698c18,
which changes no input of the flow, and ``make views`` redid no flow stage and wrote the hand-off views.

Compared file by file with the released database and views (cmp; the GDS files record by record with the
dates of their library and structure headers left out, since they hold the time of writing):

- base flow: 1_2_yosys.v, 3_place.odb, 4_cts.odb, 5_route.odb, 6_final.odb, 6_final.def and 6_final.v equal;
  6_final.gds equal but for its dates;
- ECO variant: 6_1_eco_first.odb, 6_1_fill.odb, 6_final.odb, 6_final.def, 6_final.v and 6_1_fill.sdc equal;
  6_final.gds equal but for its dates;
- hand-off views: the LEF, the three Liberty views, both SDC views, the netlist and the hold-buffer report equal;
  each SPEF differs only in its ``*DATE`` line and the GDS only in its dates, so the manifest differs in those
  four checksums and no other.

So the released database is what ``make`` builds from committed files at the pinned thread counts.
``make signoff`` in the clone at 2698c18 (a whole ``signoff run`` at its default thread count, then the own
scripts; 01:37 to 03:22 beside the CI run) gave::

    SIGNOFF PASS octant_concentrator: 30 passed; not applicable: lock, frozen, levels, faults

Lock is not applicable there, because the clone has no locked files beside it; the record check passed all 19
figures against runs/signoff.csv. Every figure and item equals run 13's but the bench's simulation time and the
report folders. The own scripts gave 16 of 16 scan chains, 3 of 3 outputs known after reset, the core_clk table
of run 13 (CLOCK TREES FAIL on core_clk at ss only, 3.735 / 0.770 ns), HOLD BUFFERS PASS, and the floorplan check
19 of 20 (utilization 48.67%), so ``make signoff`` ends in ``Error 1`` on the two own misses that stand in
signoff/pending. Its hold-buffer report differs from the committed one only in naming the run (it was made
without RUN and COMMIT) and in the path of its parasitics. Each run 13 figure of the README's targets table was
read again there and agrees.
