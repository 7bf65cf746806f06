Hand-planned core_clk trunk, routed
===================================

Flow run of commit 1899288 (RTL of f49c84e: the framing start that leaves out the holders of a failed target, the
phase 7 and holder counts on their own adders; flow with the core_clk trunk of 9ce8645 and the floorplan hook that
reads the source constraints again), in build/flow.

Placement, with ideal clocks and placement parasitics (flow/scripts/placed_timing.tcl): 55,266 cells and
833,842 um2 without taps, WNS -0.96 ns and TNS -17.62 ns at ss_100C_1v60. The failing endpoints are the voter's
state register (-0.96 ns, the path through the link front ends' holding logic) and 63 bits of the track sorter's
first bank u_tracks/pair_partial (-0.66 ns, the one-cycle merge of two link records). This misses the trial
netlist's mark of -0.6 ns at placement; both close in the repair after the clock tree.

Clock tree (flow/scripts/pre_cts.tcl and clock_trunk.tcl): the mux stays at the pin, clkinv_16 pairs drive four
nodes across the central band, 13 fixed clkbuf_16 taps and the 23 clock gates are fixed, and the tree builder
builds only the listed nets below them::

    [INFO RSZ-0094] Found 89 endpoints with setup violations.
           0* | ... |   -1.618 |  -20.6 |  -52.7 |  89 | u_tracks/pair_partial[814]
        final | ... |    0.002 |    0.0 |    0.0 |   0 | u_voter/state[0]
    [INFO RSZ-0032] Inserted 1429 hold buffers.

Against run 06's stock tree the repair started from -1.618 ns instead of -2.496 ns and ended met instead of at
-0.201 ns. Global route: no overflow (23.30% usage), setup +0.001 ns after the flow's repair, 31 hold buffers,
1,548 antenna violations down to 30 in five rounds of repair.

Detailed route: 0 violations after the first pass; antenna repair then inserted 265 diodes and three more
rounds were routed, GDS written at 16:52 (build/flow, copied aside). Floorplan check on 6_final.odb: 19 of 20,
routed utilization 48.08% against 46% within 2 points.

The first ``signoff run`` on this database stopped four netlist checks (rtl, structure, equiv, crossings)::

    ERROR rtl   yosys exited with 1: layout/final.v:71890: ERROR: Cannot add cell `\core_trunk_east_north'
                because a signal with the same name was already created
    FAIL  grid  pins: 48 supply pins are on no net of their kind: core_trunk_root/VGND, ... and 43 more

The trunk script named each net after its driver, and global_connect passed over the trunk inverters, which are
set not to be touched. Both are fixed in the trunk script (commit c577613, checked on a fresh tree: no shared
name, no loose supply pin, the same slack). This database was mended by flow/scripts/eco_names_supplies.tcl of
commit c577613 (34 nets renamed, 48 pins joined, layout unchanged) and judged again in full from a checkout of
1899288 with the macro pin names of 8512efb (build/signoff/run08fix). Scan shift on the mended netlist: see below.

Sign-off of the mended database (``signoff run`` in full, both modes, every corner)::

    PASS  lock, design, size, structure, antenna, equiv, crossings, placement, grid, parasitics, corners,
          routing, macros, lvs, exceptions
    FAIL  slack        38 of 45 items passed
      fail setup/func/ss_100C_1v60: -0.12716 ns, u_history/u_bank0/u_macro/dout1[29] to
           u_history/u_bank0/read_data[29]; 1 of 31730 endpoints
      fail output_hold/shift/ss_100C_1v60: -0.92048 ns, u_link2/u_writer/input_word[21] to scan_out[2]; 9 of 16
      fail hold/shift/ss_100C_1v60: -0.24907 ns, scan_in[13] to u_history/u_bank0/read_data[10]/SCD; 3 of 13331
      (at tt -0.588 and -0.163 ns, at ff -0.390 and -0.104 ns)
    FAIL  clocks       40 of 43 items passed
      fail slew/func/tt_025C_1v80: 470.51 ps (at most 150), u_history/u_bank0/read_data[9]/CLK; 178 of 12971 pins
      fail port_skew/shift/ss_100C_1v60/scan_clk: 2.2423 ns (at most 1.5); 20 of 32 port registers
    FAIL  electrical   10 of 19 items passed
      fail slew/func/ss_100C_1v60: 1242 pins over; worst ANTENNA_4516/DIODE 1.881 ns (at most 1)
      fail capacitance/func/ss_100C_1v60: 5 pins over; worst u_tracks/u_select_octet/_279_/X 225.9 fF (186.8)
      fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[0], scan_in[11], ...
    OPEN  bench; ERROR coverage, mutants: the link_errors run of this commit (tag tracker, fixed in 0c55c30)

Against run 06, the trunk removed the core_clk port-skew miss and the shift port skew at tt, and halved the
shift-mode hold misses, but the setup miss moved to a macro read path: bank 0's read data is launched on the
falling edge and its read_data flop sits at the far north-east tap. The slew misses come from the diodes of the
antenna repair after detailed routing, which no repair follows, and the clock-pin slew from leaf buffers that
drive about 0.5 pF near the history banks.

Own scripts on the mended database, with signoff's parasitics: core_clk 3.791 ns insertion and 1.174 ns skew at
ss, 2.139 and 0.654 at tt, 1.438 and 0.428 at ff (targets 3.5 and 0.6; run 06: 6.815 and 2.086 at ss); the
rx trees pass (at most 2.055 ns and 0.122 ns at ss). Scan shift through all 16 chains of the mended netlist
passes.
scripts/hold_buffers.py: 14,603 um2 of hold buffers in 1,459 cells, 1.66% of 882,052 um2 of standard cells
(cap 8%); by cause ports 8,998 um2 (the rx_data inputs), other 2,893, scan hops 2,252, macro pins 461,
crossings 0; needed per mode and corner 0.31 to 0.74% in func and 0.01 to 0.12% in shift.

The rest of the run: drc passes (3 of 3, density not checked, SRAMs as black boxes), ir passes, power passes at
162.9 mW on the workload, goals pass; gatesim passes 16 of 18 (link_errors on both netlists, the tag tracker
fault of this commit); the record check has no runs/signoff.csv yet. Verdict: SIGNOFF FAIL, 21 checks passed.
