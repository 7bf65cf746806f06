Placement with the sorter and link fixes
========================================

Flow run of the RTL at commit with the prefix-tree compare, the two-cycle cluster banks, the multicycle
exceptions of both sorters and the shorter link fill logic, through detailed placement (3_place.odb), timed at
ss_100C_1v60 with the estimated placement parasitics, ideal clocks, 5% derates and the setup uncertainty, in mode
func.

=================== ============ ============
Figure              Run 02       Run 04
=================== ============ ============
WNS (ns)            -2.88        -1.75
TNS (ns)            -4,108       -5.62
failing endpoints   2,425        6
cells, no taps      56,333       56,874
cell area (um2)     840,103      840,417
=================== ============ ============

The six failing endpoints are all in the voter's state register::

    u_voter/state[2] -> frame signals (fanout 22) -> u_link7 holding logic -> u_voter holder count
    -> fa_1 1.11, fa_1 1.10, ha_1 0.49, fa_1 0.90 -> compare -> u_voter/state[0]
    12.82 ns arrival, 11.07 required, -1.75

The path goes from the voter to the ten links and back in one cycle, and then through a ten-bit count built from
full-adder cells. It is the next fix: count the holders from registered link outputs, or keep the count off the
state transition, with the alignment model rerun, since either changes when the voter sees a holder.

The floorplan check passes 20 of 20 items: utilization 46.13% outside the keep-out, keep-out free of cells and of
met1 to met3, ten link pin slices of 207 um on the west edge, the north and south macro rows with 60 um channels,
and 16 scan chains with 12,971 flops. The link front ends are placed west of the sorter, but not in their pin
slices (picture in runs/layout.png), so their input registers are not yet beside their pins.

Clock tree and repair
---------------------

The same run went on through the stock clock tree step, with the constraints read again after the tree and setup
and hold repaired at both corners (flow/scripts/post_cts.tcl)::

    [INFO RSZ-0094] Found 330 endpoints with setup violations.
           0* | ... |   -1.855 |  -64.1 | -137.5 |  330 | u_voter/state[0]
        final | ... |   -0.113 |   -0.4 |   -0.1 |    1 | u_voter/state[0]
    [INFO RSZ-0051] Resized 158 instances: 158 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0040] Inserted 31 buffers.
    [INFO RSZ-0032] Inserted 35 hold buffers.

After the tree the worst setup slack at ss_100C_1v60 is -0.113 ns on one endpoint, the voter state path above,
within 1% of the period, and the flow's hold repair left no hold violation at its 0.1 ns margin. These are the
flow's own figures with placement parasitics. Skew and insertion of each tree were not measured yet, because
scripts/clock_trees.tcl reads extracted parasitics of a routed database. The stock tree builder took core_clk's
4,978 register sinks and the 36 macro clock pins as separate trees; the hand-planned trunk of the plan is not
built yet.

Global route
------------

Global routing on met1 to met4 finished with no overflow (usage 26.5%, 5.99 m of wire, 64,576 nets)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          2540603        672581           26.47%             0 /  0 /  0

The repair that follows it, with global-route parasitics, ended at -0.049 ns on one endpoint
(u_tracks/pair_partial[131], the one-cycle path from the record bus into the first track bank) after resizing 409
cells and adding 121 buffers, and added 40 hold buffers. The antenna repair that follows in
flow/scripts/post_global_route.tcl (repair_antennas -iterations 5 -ratio_margin 30) ran for over 50 minutes
without finishing and was stopped, so no global-route database was saved and detailed routing was not reached.
Its cost at this size has to be looked at before the next route (fewer iterations, or the repair after
detailed routing).
