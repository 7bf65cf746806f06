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

The trunk script named each net after its driver, and global_connect passed over the trunk inverters, which
are set not to be touched. Both are fixed in the trunk script (commit c577613, checked on a fresh tree: no
shared name, no loose supply pin, the same slack). This database was mended by flow/scripts/eco_names_supplies.tcl
(34 nets renamed, 48 pins joined, layout unchanged) and judged again in full from a checkout of 1899288 with the
macro pin names of 8512efb (build/signoff/run08fix). Scan shift on the mended netlist: see below.
