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

Sign-off
--------

``signoff run signoff/octant_concentrator.toml`` in full, both modes, every corner, from a checkout of commit
84d1b4e with build/flow pointing at this run (build/signoff/run06full). The tool's lines, with the diagnosis of
each class::

    FAIL  slack        38 of 45 items passed
      fail setup/func/ss_100C_1v60: -0.019877 ns, u_history/write_step[1] to u_history/write_data[0][147]; 2 of 31708 endpoints
      fail output_hold/shift/ss_100C_1v60: -1.7891 ns, u_link3/u_writer/input_word[28] to scan_out[3]; 10 of 16 endpoints
      fail hold/shift/ss_100C_1v60: -1.333 ns, scan_in[11] to u_history/u_bank0/read_data[9]/SCD; 4 of 13331 endpoints
      (the same two shift classes at tt and ff: -1.04 and -0.68 ns at the ports, -0.81 and -0.54 ns at scan_in[11])
    FAIL  clocks       38 of 43 items passed
      fail port_skew/func/ss_100C_1v60/core_clk: 0.5428 ns (at most 0.5), u_l1/l1_valid at 6.474, mean 5.931
      fail slew/func/tt_025C_1v80: 490.74 ps (at most 150), u_history/u_bank0/read_data[9]/CLK; 15 of 12971 pins
      fail port_skew/shift/ss_100C_1v60/scan_clk: 3.0127 ns (at most 1.5); 20 of 32 port registers
    FAIL  rtl          5 of 6 items passed
      fail registers: 2 of 13264 registers' next states differ from the RTL: u_history.u_copy.copy_word[29], [31]
    ERROR electrical   [[timing.macro_pin]] u_history.u_bank*.u_macro/addr0 matches no macro or pad pin
    OPEN  bench, FAIL gatesim, ERROR coverage, ERROR mutants: the align and link_errors runs, listed at that commit
    PASS  lock, design, size, structure, antenna, crossings, equiv, placement, parasitics, corners, grid, macros,
          routing, exceptions, sdc, constrained, lvs, power, ir

- Setup in func misses by 20 ps on two history write-data flops, at the stock tree's 2.1 ns of core_clk skew. The
  trunk of run 08 cuts the skew; the flow's own repair had closed it with estimated parasitics.
- Shift: the scan_out ports of the rx chains are launched by flops whose scan_clk arrives about 3 ns before the
  mean of the core tree, against which the ports are timed, and scan_in[11] reaches a history flop early. Both
  need the scan side of the twelve clock muxes brought together, or delay cells from a hold repair under
  shift.sdc. flow/scripts/eco_shift_hold.tcl (commit c69c456) does the latter on a routed database: on this run it
  found 36 endpoints, the worst -2.66 ns with its own extraction, and inserted 69 delay cells, but the detailed
  route after it stopped with DRT-1010 (non-orthogonal met3 wires on the east output nets of the existing
  routing). A second try, with the port nets' wires destroyed, stopped the same way on internal nets (a 13 um met2
  wire on net5118 and a met1 wire of a core_clk leaf net). The router does not read back some of its own wires
  from this database, so the next try is the metal-only route: every touched net's wires destroyed and the rest
  kept. The script is not yet part of the flow.
- The clock-pin slew of 491 ps at tt is on 15 history flops behind one clock gate of the stock tree.
- The rtl check found the copy engine's header register, whose constant bits synthesis removed; fixed in commit
  3bfc859.
- The electrical check could not run, because the macro pin names used dots; fixed in commit 8512efb.

Own scripts on this run, with signoff's parasitics: scripts/clock_trees.tcl gives core_clk 6.815 ns insertion and
2.086 ns skew at ss (1.205 ns skew at tt, 0.800 at ff), missing 3.5 and 0.6 at every corner; the ten rx trees pass
(at most 1.945 ns and 0.055 ns at ss).
